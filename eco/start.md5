44cee4670c03e20c03e52b8da12ebcf4  rxdsp_top 6_final.def of release 1.1 (commit 776cb75, runs U9 and U10)
