good input: an ECO stage whose setup miss is within its row, which passes
eco: round 3, call 1 leaves 0 markers
eco: core_clk at ss wns -12.0 ps tns -40.0 ps, 8 failing endpoints
eco: core_clk hold at ff wns 5.9 ps tns 0.0 ps, 0 failing endpoints
eco against the constraints: core_clk at ss wns -1.5 ps tns -3.0 ps, 3 failing endpoints
eco against the constraints: core_clk hold at ff wns 5.9 ps tns 0.0 ps, 0 failing endpoints
