s|"build/etb_1400_lp/rtl/etb_hist_lane\.sv"|"rtl/etb_hist_lane.sv"|
