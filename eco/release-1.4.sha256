0762f473be724b2236c092987b29f8c2975a96ee42f613dcf368c5ea1745a68d  sdn_plane/6_final.def
df3447896a5657a61c2ee3acb54ff97abf1251e28361beb0e6b7dd0647145d9b  sdn_plane/6_final.gds
17d807a20414714169eb6850bb895e2b5e15ba301b3fd98dec48def696f134aa  sdn_top/6_final.def
c4c3c97b0b3471e1b649c76125b24c715fdd7cf881024810b0a7bb2d7bc9d3ef  sdn_top/6_final.gds
