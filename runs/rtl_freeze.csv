commit,digest,reason
1e45a99,a0336a6ed26bf99f3d598bacbbb93b3fbbb39436239b4f60abb77e568ccfc68f,RTL freeze after the first full pass of both levels
c4c65e8,96e6f105ef565b250adf4ed07b8ac475e15a69c70c70fed373b24d452d1bc7e7,"Run 22's sign-off missed setup by 129.9 ps at SS on the frequency combiner's CORDIC (stage_q[3][9] to stage_q[4][27], 61 endpoints) and the ECO on the routed top reached only about -77 ps, so the combiner's arctangent takes one micro-rotation a stage and LOOP_LATENCY goes from 25 to 32"
52bb77a,d7e26da6edfa20a36d0a977b06f419bd4c207d532e04d743c1faf45d7de5f2b5,"Run 29's sign-off missed setup by 201.0 ps at SS in func and bist on the frequency combiner's averaging loop (average_q[20] to average_q[35], 54 endpoints) with its cells nearly all SLVT, so the average's update takes one carry chain and no decoder or enable in the loop"
2efb808,5ad3391632f5f278e1826248a43fd1bd1d8558c8d4118271baf5b401a1312e66,"A joint reset that overlapped at one clk edge ended the core reset before the register-domain reset, so the old W stayed in force; the TAP's tdo carried every bit one tck cycle late for a host that samples at the rising edge, and its Update-IR and Update-DR took effect only at the next rising edge, so a start with tck stopped low did nothing. The reset control holds the core reset while a register-domain request is pending, tdo takes the shift register's next bit 0, and the update registers load on the falling edge of tck"
