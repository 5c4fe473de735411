11443f22b6a9c38f0a84d1926e19fb6a5a5a72b5ffb75b1d437ea087da8ee70d  release 1.3 routed top, build/flow/kvsu/base/results/6_final.def (run release-1.3c)
