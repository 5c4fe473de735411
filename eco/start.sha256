3b52e3a0a8cd729e8f7b87a1b39edafc458309121e98e7fac84b09320176d960  release 1.3 routed top, build/flow/kvsu/base/results/6_final.def (run release-1.3)
