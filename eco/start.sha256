08358d12b96a4ec45cf84d91aac1b27389721d18f6c3e0cc31f1498ab14a6dbd  the routed 1.125 GHz top, build/flow/kvsu/base/results/6_final.def, without its comment lines
