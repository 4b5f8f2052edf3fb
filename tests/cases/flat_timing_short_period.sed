s/^create_clock -name clk -period 833 /create_clock -name clk -period 600 /
