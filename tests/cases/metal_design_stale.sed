s|"build/etb_metal/rtl/etb_reset.sv"|"rtl/etb_reset.sv"|
