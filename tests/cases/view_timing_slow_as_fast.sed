s/^library (etb_hist_slow)/library (etb_hist_fast)/
s/^\(  nom_temperature :\) 100\.0;/\1 0.0;/
s/^\(  nom_voltage :\) 0\.63;/\1 0.77;/
s/voltage_map("VDD", 0\.63)/voltage_map("VDD", 0.77)/
