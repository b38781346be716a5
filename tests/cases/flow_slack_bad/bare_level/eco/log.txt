deliberate bad input: an ECO stage with no slack lines against the committed constraints
eco: round 3, call 1 leaves 0 markers
eco: core_clk at ss wns 1.0 ps tns 0.0 ps, 0 failing endpoints
eco: core_clk hold at ff wns 5.9 ps tns 0.0 ps, 0 failing endpoints
