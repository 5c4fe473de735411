6752876140faa965b9080faa7748edddf4ae30a031ae29baeaa946baee01ed15  release 1.6 routed 1.125 GHz top, build/flow/kvsu/base/results/6_final.def
