source derivative/etb/setup.tcl
