s/^create_clock -name clk -period 1250 /create_clock -name clk -period 1150 /
