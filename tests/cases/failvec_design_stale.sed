s|"build/etb_failvec/rtl/etb_bist.sv"|"rtl/etb_bist.sv"|
