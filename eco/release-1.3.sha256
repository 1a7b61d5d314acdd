3893e3d4007e305e7b9f02d460cf64c802bd97ecb0ba4d225bfcd56044abd705  sdn_plane/6_final.def
404ea83daa5c802259bbfd9e856fe117ca651d29005de5b4e537b04174df16dd  sdn_plane/6_final.gds
1ee7adf107508a402142e6ab740c135b296025d23ac75235ce492ffa0489f131  sdn_top/6_final.def
f049753679ebbc50487ae2d235a3611e4b3dfb8c7003cf3a2546d488a68986b7  sdn_top/6_final.gds
