b83f00f2ac83027930eff84584121f62e3a73a4eeb840bccd586993d1678898a  release 1.4 routed top, build/flow/kvsu/base/results/6_final.def (run spare-2)
