source derivative/etb_hist/setup.tcl
