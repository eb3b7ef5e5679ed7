run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
stream-grid-1,floorplan (three SRAMs only),,,,,,237966
stream-place-1,detailed placement,-0.147,-0.520,-0.499,,,478371
stream-ci-1,scan stitch (CI),,,,,,
stream-cts-1,clock tree (SRAM clocks in the balanced tree),-0.230,-1.630,-0.480,,,
stream-route-1,detailed route (timed without the extracted wires),1.388,0.000,-0.123,0,0,487831
stream-signoff-1,sign-off (first routed layout),0.802,0.000,0.071,0,0,487831
stream-signoff-2,sign-off (port buffers and diode names),0.904,0.000,0.069,0,0,487346
stream-signoff-3,sign-off (hold margin 0.14 ns),0.920,0.000,0.101,0,0,488065
