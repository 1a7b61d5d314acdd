356efb9382f999242816f1012f0aed8b82f0a847fe1c5c81642f10c5ddf7b7ef  sdn_plane/6_final.def
7edaf93c92e74f3599822e38701071e37ed9addb621cc4c594378d7cae6018f9  sdn_plane/6_final.gds
d612e9fce9daac556ff34a9fc0c88e8e38f423fd2278799dcc96a962766704cc  sdn_top/6_final.def
7798b5a0d61329d20f7899e83e813cb0f7045ae4679052ef1a4cce088b8e590e  sdn_top/6_final.gds
