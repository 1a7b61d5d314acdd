85193e410f9ff3c2dfc62911831afcba60c477619e8ca6b2c4f1e8b4818eac52  sdn_plane/6_final.def
5db4adfc8bd3da42857557f62dfe6f3700faeab6d3a83945893d62eae7bc3711  sdn_plane/6_final.gds
55907ebdb4f718a292a653919630c4763d0c51fc1ecd66610fc55da9373751ce  sdn_top/6_final.def
1e70e02c6d855de8ad4f6a8afd5cf6001127cf7c0123e71004c7f124e3d18c90  sdn_top/6_final.gds
