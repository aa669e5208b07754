# spare inventory of build/flow/jade_final.def, written by scripts/spare_inventory.py
group,x_um,y_um,clock,inv_free/all,buf_free/all,nand_free/all,nor_free/all,aoi_free/all,oai_free/all,xor_free/all,flop_free/all,tie_free/all
spare_g000,19.93,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g001,27.38,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g002,47.36,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g003,67.34,11.34,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g004,87.37,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g005,107.35,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g006,127.33,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g007,147.37,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g008,167.35,11.34,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g009,187.38,11.07,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g010,19.93,31.05,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g011,27.38,30.24,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g012,47.36,31.05,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g013,67.34,29.70,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g014,87.37,31.05,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g015,107.35,31.05,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g016,127.33,31.05,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g017,147.37,31.05,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g018,167.35,31.32,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g019,187.38,31.05,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g020,7.34,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g021,23.22,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g022,47.36,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g023,72.09,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g024,87.37,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g025,107.35,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g026,127.33,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g027,147.37,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g028,167.35,51.30,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g029,187.38,51.03,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g030,7.34,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g031,23.22,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g032,47.36,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g033,72.09,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g034,87.37,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g035,97.36,81.00,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g036,107.35,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g037,117.34,81.00,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g038,127.33,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g039,147.37,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g040,167.35,71.28,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g041,187.38,71.01,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g042,7.34,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g043,23.22,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g044,47.36,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g045,72.09,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g046,87.37,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g047,97.36,100.98,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g048,107.35,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g049,117.34,100.98,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g050,127.33,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g051,147.37,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g052,167.35,91.26,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g053,187.38,90.99,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g054,19.93,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g055,27.38,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g056,47.36,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g057,67.34,111.24,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g058,87.37,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g059,107.35,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g060,127.33,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g061,147.37,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g062,167.35,111.24,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g063,187.38,110.97,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g064,19.93,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g065,27.38,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g066,47.36,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g067,67.34,131.22,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g068,87.37,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g069,107.35,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g070,127.33,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g071,147.37,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g072,167.35,131.22,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_g073,187.38,130.95,core_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs074,93.15,122.31,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs075,102.17,122.04,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs076,93.15,126.09,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs077,102.17,126.09,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs078,93.15,130.41,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs079,102.17,130.14,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs080,93.15,134.19,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
spare_regs081,102.17,134.46,fabric_clk,3/3,2/2,2/2,2/2,1/1,1/1,1/1,2/2,2/2
