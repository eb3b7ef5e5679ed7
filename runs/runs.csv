run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
stream-grid-1,floorplan (three SRAMs only),,,,,,237966
stream-place-1,detailed placement,-0.147,-0.520,-0.499,,,478371
stream-ci-1,scan stitch (CI),,,,,,
