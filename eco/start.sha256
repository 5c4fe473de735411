d3ecc2950121bced8f744f7de4c74f19c1e5bd6f9a802155d702163ced9b1aeb  release 1.3 routed top, build/flow/kvsu/base/results/6_final.def
