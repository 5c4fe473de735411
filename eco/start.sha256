031cce14085605c9332af8f07805262aac010131aa4dbc8dc5253c0309b204e5  release 1.5 routed 1.125 GHz top, build/flow/kvsu/base/results/6_final.def
