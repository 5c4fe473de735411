082628e8a77793fbcd65db44aa9176c0e12ab3d703d506e2ac9ddbdcb948259b  release 1.1 routed top, 6_final.def of run release-1.1 (commit 339d57a)
