commit,digest,reason
1e45a99,a0336a6ed26bf99f3d598bacbbb93b3fbbb39436239b4f60abb77e568ccfc68f,RTL freeze after the first full pass of both levels
