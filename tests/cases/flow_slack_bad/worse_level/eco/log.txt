deliberate bad input: an ECO stage whose setup miss and markers are worse than their rows
eco: round 3, call 1 leaves 5 markers
eco: core_clk at ss wns -9.0 ps tns -30.1 ps, 9 failing endpoints
eco: core_clk hold at ff wns 5.9 ps tns 0.0 ps, 0 failing endpoints
eco against the constraints: core_clk at ss wns -250.0 ps tns -98765.4 ps, 4000 failing endpoints
eco against the constraints: core_clk hold at ff wns 5.9 ps tns 0.0 ps, 0 failing endpoints
