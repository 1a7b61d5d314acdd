438ac2b458cc3b81caf789c6668dae0e99760cc1473ff8451f5ab22bcaf5c74f  sdn_plane/6_final.def
2d3c44eb8a040ff20b184dadecbbe662a9c368aa8da4d48f8c748e5f12852604  sdn_plane/6_final.gds
d612e9fce9daac556ff34a9fc0c88e8e38f423fd2278799dcc96a962766704cc  sdn_top/6_final.def
4326620e511d1f6573d48a6206e9b44226f2cd18d698be96ade89530edf17975  sdn_top/6_final.gds
