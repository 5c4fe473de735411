300276d67206d8557e60ff1355988e7bfdef6af9e87bd4ff9e6229ca453e9a3a  release 1.5 routed 1.125 GHz top, build/flow/kvsu/base/results/6_final.def
