20b8c5c0366b68c6fc4c25f5a5c84c46a182320d5c6882f29732ed1211b42889  sdn_plane/6_final.def
da8be2a758369e1ea83bbee67560ad96e317c3eff81d6fb16faf3bf42d5c65e0  sdn_plane/6_final.gds
a23e774cc5965535419a98e00a3edd4e870779a5d0aa88b5eb01b959944b9c1d  sdn_top/6_final.def
cbbd6f5ff0279bd3fdaaf24a2f199e14585e6697834fad6e532baccca8466210  sdn_top/6_final.gds
