s/^create_clock -name clk -period \$clk_period /create_clock -name clk -period 500 /
