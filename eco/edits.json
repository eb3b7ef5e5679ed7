{
 "generated_by": "scripts/eco_rewire.py, by its search, in clean build clean-build-6 of commit b8745eb; make eco takes these edits in place of a new search",
 "registers": [
  "u_stream_use.g_stream[0].home[0]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[10]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[11]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[12]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[13]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[14]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[15]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[16]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[17]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[18]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[19]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[1]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[20]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[21]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[22]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[23]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[24]$_DFFE_PP1P_",
  "u_stream_use.g_stream[0].home[25]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[2]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[3]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[4]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[5]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[6]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[7]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[8]$_DFFE_PP0P_",
  "u_stream_use.g_stream[0].home[9]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[0]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[10]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[11]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[12]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[13]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[14]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[15]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[16]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[17]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[18]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[19]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[1]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[20]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[21]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[22]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[23]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[24]$_DFFE_PP1P_",
  "u_stream_use.g_stream[1].home[25]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[2]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[3]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[4]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[5]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[6]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[7]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[8]$_DFFE_PP0P_",
  "u_stream_use.g_stream[1].home[9]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[0]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[10]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[11]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[12]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[13]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[14]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[15]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[16]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[17]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[18]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[19]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[1]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[20]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[21]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[22]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[23]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[24]$_DFFE_PP1P_",
  "u_stream_use.g_stream[2].home[25]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[2]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[3]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[4]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[5]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[6]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[7]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[8]$_DFFE_PP0P_",
  "u_stream_use.g_stream[2].home[9]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[0]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[10]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[11]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[12]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[13]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[14]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[15]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[16]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[17]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[18]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[19]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[1]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[20]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[21]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[22]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[23]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[24]$_DFFE_PP1P_",
  "u_stream_use.g_stream[3].home[25]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[2]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[3]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[4]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[5]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[6]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[7]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[8]$_DFFE_PP0P_",
  "u_stream_use.g_stream[3].home[9]$_DFFE_PP0P_",
  "u_stream_use.steer_down[0]$_DFFE_PP0P_",
  "u_stream_use.steer_down[1]$_DFFE_PP0P_",
  "u_stream_use.steer_down[2]$_DFFE_PP0P_",
  "u_stream_use.steer_down[3]$_DFFE_PP0P_",
  "u_stream_use.steer_up[0]$_DFFE_PP0P_",
  "u_stream_use.steer_up[1]$_DFFE_PP0P_",
  "u_stream_use.steer_up[2]$_DFFE_PP0P_",
  "u_stream_use.steer_up[3]$_DFFE_PP0P_"
 ],
 "moves": [
  {
   "instance": "spare_11_mux2",
   "pin": "S",
   "old_net": "spare_11_low1",
   "new_net": "_1935_",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_11_mux2",
   "pin": "A0",
   "old_net": "spare_11_low1",
   "new_net": "_1957_",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_11_mux2",
   "pin": "A1",
   "old_net": "spare_11_low1",
   "new_net": "spare_11_high",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_11_mux2",
   "pin": "X",
   "old_net": "",
   "new_net": "eco_spare_11_mux2",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "_5319_",
   "pin": "A",
   "old_net": "_1960_",
   "new_net": "eco_spare_11_mux2",
   "cell": "sg13g2_and4_1"
  },
  {
   "instance": "spare_51_mux2",
   "pin": "S",
   "old_net": "spare_51_low1",
   "new_net": "_1381_",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_51_mux2",
   "pin": "A0",
   "old_net": "spare_51_low1",
   "new_net": "_1373_",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_51_mux2",
   "pin": "A1",
   "old_net": "spare_51_low1",
   "new_net": "spare_51_high",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_51_mux2",
   "pin": "X",
   "old_net": "",
   "new_net": "eco_spare_51_mux2",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "_4945_",
   "pin": "A",
   "old_net": "_1389_",
   "new_net": "eco_spare_51_mux2",
   "cell": "sg13g2_and2_2"
  },
  {
   "instance": "_4943_",
   "pin": "A1",
   "old_net": "_1389_",
   "new_net": "eco_spare_51_mux2",
   "cell": "sg13g2_a21o_1"
  },
  {
   "instance": "spare_50_mux2",
   "pin": "S",
   "old_net": "spare_50_low1",
   "new_net": "_3114_",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_50_mux2",
   "pin": "A0",
   "old_net": "spare_50_low1",
   "new_net": "_3107_",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_50_mux2",
   "pin": "A1",
   "old_net": "spare_50_low1",
   "new_net": "spare_50_high",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_50_mux2",
   "pin": "X",
   "old_net": "",
   "new_net": "eco_spare_50_mux2",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "remap5368",
   "pin": "A",
   "old_net": "_3119_",
   "new_net": "eco_spare_50_mux2",
   "cell": "sg13g2_and2_2"
  },
  {
   "instance": "spare_25_nand2",
   "pin": "A",
   "old_net": "spare_25_low1",
   "new_net": "net9001",
   "cell": "sg13g2_nand2_1"
  },
  {
   "instance": "spare_25_nand2",
   "pin": "B",
   "old_net": "spare_25_low1",
   "new_net": "_2662_",
   "cell": "sg13g2_nand2_1"
  },
  {
   "instance": "spare_25_nand2",
   "pin": "Y",
   "old_net": "",
   "new_net": "eco_spare_25_nand2",
   "cell": "sg13g2_nand2_1"
  },
  {
   "instance": "spare_55_nand2",
   "pin": "A",
   "old_net": "spare_55_low1",
   "new_net": "net4267",
   "cell": "sg13g2_nand2_1"
  },
  {
   "instance": "spare_55_nand2",
   "pin": "B",
   "old_net": "spare_55_low1",
   "new_net": "_2656_",
   "cell": "sg13g2_nand2_1"
  },
  {
   "instance": "spare_55_nand2",
   "pin": "Y",
   "old_net": "",
   "new_net": "eco_spare_55_nand2",
   "cell": "sg13g2_nand2_1"
  },
  {
   "instance": "spare_25_nor2",
   "pin": "A",
   "old_net": "spare_25_low1",
   "new_net": "eco_spare_25_nand2",
   "cell": "sg13g2_nor2_1"
  },
  {
   "instance": "spare_25_nor2",
   "pin": "B",
   "old_net": "spare_25_low1",
   "new_net": "eco_spare_55_nand2",
   "cell": "sg13g2_nor2_1"
  },
  {
   "instance": "spare_25_nor2",
   "pin": "Y",
   "old_net": "",
   "new_net": "eco_spare_25_nor2",
   "cell": "sg13g2_nor2_1"
  },
  {
   "instance": "spare_25_mux2",
   "pin": "S",
   "old_net": "spare_25_low1",
   "new_net": "_2684_",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_25_mux2",
   "pin": "A0",
   "old_net": "spare_25_low1",
   "new_net": "eco_spare_25_nor2",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_25_mux2",
   "pin": "A1",
   "old_net": "spare_25_low1",
   "new_net": "spare_25_high",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "spare_25_mux2",
   "pin": "X",
   "old_net": "",
   "new_net": "eco_spare_25_mux2",
   "cell": "sg13g2_mux2_1"
  },
  {
   "instance": "remap5304",
   "pin": "A2",
   "old_net": "_2687_",
   "new_net": "eco_spare_25_mux2",
   "cell": "sg13g2_o21ai_1"
  },
  {
   "instance": "_4934_",
   "pin": "B2",
   "old_net": "_1975_",
   "new_net": "_1948_",
   "cell": "sg13g2_a22oi_1"
  },
  {
   "instance": "_4934_",
   "pin": "A2",
   "old_net": "_1969_",
   "new_net": "_1954_",
   "cell": "sg13g2_a22oi_1"
  },
  {
   "instance": "_6811_",
   "pin": "B2",
   "old_net": "_3879_",
   "new_net": "_1357_",
   "cell": "sg13g2_a22oi_1"
  },
  {
   "instance": "_6811_",
   "pin": "A2",
   "old_net": "_2213_",
   "new_net": "_1358_",
   "cell": "sg13g2_a22oi_1"
  },
  {
   "instance": "_6828_",
   "pin": "B2",
   "old_net": "_3891_",
   "new_net": "_3048_",
   "cell": "sg13g2_a22oi_1"
  },
  {
   "instance": "_6828_",
   "pin": "A2",
   "old_net": "_3896_",
   "new_net": "_3116_",
   "cell": "sg13g2_a22oi_1"
  },
  {
   "instance": "_6803_",
   "pin": "B2",
   "old_net": "_3871_",
   "new_net": "net8927",
   "cell": "sg13g2_a22oi_1"
  },
  {
   "instance": "_6803_",
   "pin": "A1",
   "old_net": "_3866_",
   "new_net": "_2682_",
   "cell": "sg13g2_a22oi_1"
  }
 ],
 "spares": [
  {
   "spare": "spare_11_mux2",
   "cell": "sg13g2_mux2_1",
   "net": "eco_spare_11_mux2",
   "x_um": 1443.36,
   "y_um": 865.62
  },
  {
   "spare": "spare_51_mux2",
   "cell": "sg13g2_mux2_1",
   "net": "eco_spare_51_mux2",
   "x_um": 2678.88,
   "y_um": 997.92
  },
  {
   "spare": "spare_50_mux2",
   "cell": "sg13g2_mux2_1",
   "net": "eco_spare_50_mux2",
   "x_um": 2556.48,
   "y_um": 994.14
  },
  {
   "spare": "spare_25_nand2",
   "cell": "sg13g2_nand2_1",
   "net": "eco_spare_25_nand2",
   "x_um": 3174.24,
   "y_um": 865.62
  },
  {
   "spare": "spare_55_nand2",
   "cell": "sg13g2_nand2_1",
   "net": "eco_spare_55_nand2",
   "x_um": 3178.56,
   "y_um": 994.14
  },
  {
   "spare": "spare_25_nor2",
   "cell": "sg13g2_nor2_1",
   "net": "eco_spare_25_nor2",
   "x_um": 3178.08,
   "y_um": 865.62
  },
  {
   "spare": "spare_25_mux2",
   "cell": "sg13g2_mux2_1",
   "net": "eco_spare_25_mux2",
   "x_um": 3182.4,
   "y_um": 865.62
  }
 ]
}
