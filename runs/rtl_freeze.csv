commit,digest,reason
1e45a99,a0336a6ed26bf99f3d598bacbbb93b3fbbb39436239b4f60abb77e568ccfc68f,RTL freeze after the first full pass of both levels
c4c65e8,96e6f105ef565b250adf4ed07b8ac475e15a69c70c70fed373b24d452d1bc7e7,"Run 22's sign-off missed setup by 129.9 ps at SS on the frequency combiner's CORDIC (stage_q[3][9] to stage_q[4][27], 61 endpoints) and the ECO on the routed top reached only about -77 ps, so the combiner's arctangent takes one micro-rotation a stage and LOOP_LATENCY goes from 25 to 32"
