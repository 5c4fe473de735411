1c2ace844ddd46e2a08e459bbcb8fd2312860ebf829fa55708482f4673d8c05d  release 1.5 routed 1.125 GHz top, build/flow/kvsu/base/results/6_final.def (commit 4b5ef81), until the release's layouts are final
