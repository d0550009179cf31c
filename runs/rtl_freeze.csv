commit,digest,reason
1e45a99,a0336a6ed26bf99f3d598bacbbb93b3fbbb39436239b4f60abb77e568ccfc68f,RTL freeze after the first full pass of both levels
c4c65e8,96e6f105ef565b250adf4ed07b8ac475e15a69c70c70fed373b24d452d1bc7e7,"Run 22's sign-off missed setup by 129.9 ps at SS on the frequency combiner's CORDIC (stage_q[3][9] to stage_q[4][27], 61 endpoints) and the ECO on the routed top reached only about -77 ps, so the combiner's arctangent takes one micro-rotation a stage and LOOP_LATENCY goes from 25 to 32"
52bb77a,d7e26da6edfa20a36d0a977b06f419bd4c207d532e04d743c1faf45d7de5f2b5,"Run 29's sign-off missed setup by 201.0 ps at SS in func and bist on the frequency combiner's averaging loop (average_q[20] to average_q[35], 54 endpoints) with its cells nearly all SLVT, so the average's update takes one carry chain and no decoder or enable in the loop"
