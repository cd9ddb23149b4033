Hand-off views of run full4
===========================

``make -o final views reports LAYOUT=base PARASITICS=build/signoff/base/parasitics NUM_CORES=2`` at ``1af28d2``, on
the routed layout of ``full4`` and sign-off's extraction of it. Views took 14 minutes and the reports 10, side by side.
The excerpts below are from ``build/views/base/snowcap_mrf_views.txt``, which ``scripts/views_record.tcl`` writes from
the read-back. Every arc through an SRAM rests on the typical-only SRAM model, so those figures are estimates.

Read-back, each in a fresh session::

      PASS lef
      PASS liberty_slow
      PASS netlist_func_slow
      PASS netlist_shift_slow
      PASS liberty_fast
      PASS netlist_func_fast
      PASS netlist_shift_fast

Abstract pins, three of 295, and the obstruction::

      PIN sl_data[0]
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M4 ;
            RECT  0 45.312 0.24 45.336 ;
        END
      END sl_data[0]
      PIN clk_core
        DIRECTION INPUT ;
        USE SIGNAL ;
        PORT
          LAYER M5 ;
            RECT  124.704 0 124.728 0.24 ;
        END
      END clk_core
      PIN VDD
        DIRECTION INOUT ;
        USE POWER ;
        PORT
          LAYER M9 ;
            RECT  170.76 2.151 172.36 117.189 ;
            RECT  159.96 2.151 161.56 117.189 ;
            ... (16 rectangles on M9 in all)
      OBS on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8

One timing group of the SS model::

          timing() {
            related_pin : "clk_core";
            timing_type : setup_rising;
            rise_constraint(scalar) {
              values("23.09752");
            }
            fall_constraint(scalar) {
              values("7.54455");
            }
          }

Port timing in the functional mode. Budgets and slacks in ps; "flat" is the netlist with the SPEF of the corner under the
same resolved constraints. The model reads the ports better than the netlist, by up to 52.4 ps of hold at SS and 32.5 ps
at FF, because ``write_timing_model`` drops the 5% derate between launch and capture and gives each output one arc
table. Sign off port hold at the parent with the netlist and SPEF.

    Corner slow

      interface      dir    budget reference       model arc  model su   flat su  model ho   flat ho
      slice_load     in      445.0     321.3  23.10 / 114.52    100.86     81.88    118.53     84.69
      slice_load     out     445.0     321.3 512.22 / 495.05    226.04    212.78    211.79    163.58
      voxel_issue    in      355.0     321.3 -55.14 / 125.61    272.30    259.47    105.53     70.32
      voxel_issue    out     355.0     321.3 605.52 / 593.24    222.74    206.26    309.99    257.62
      results        out     355.0     321.3 516.72 / 410.64    311.53    295.12    127.38     81.27
      configuration  in     4500.0     182.6   24.54 / 34.19   5282.17   5274.51     93.74     72.63
      configuration  out    4500.0     182.6 378.53 / 299.27   5277.03   5271.06    137.11    100.62
      scan           in   355.6/4000.0 321.3/182.6 -53.03 / 168.32    267.74    252.27     75.69     52.05
      scan           out  355.6/4000.0 321.3/182.6 605.29 / 410.72    222.36    207.01    127.46     82.09
      resets         in   4000.0/355.6 182.6/321.3  -29.07 / 54.61    232.79     98.59     73.18     53.02

    At the slow corner the model reads setup up to 134.2 ps and hold up to 52.4 ps better than the netlist.

    Corner fast

      interface      dir    budget reference       model arc  model su   flat su  model ho   flat ho
      slice_load     in      445.0     181.3  -23.26 / 96.43    271.36    257.09     37.72     23.97
      slice_load     out     445.0     181.3 284.35 / 281.57    313.90    309.72    117.06     85.50
      voxel_issue    in      355.0     181.3 -60.04 / 100.58    399.81    388.54     32.16     18.06
      voxel_issue    out     355.0     181.3 324.47 / 321.44    363.78    357.50    156.93    124.42
      results        out     355.0     181.3 288.22 / 232.94    400.03    395.92     68.43     38.77
      configuration  in     4500.0     100.8   -5.20 / 36.81   5384.76   5378.93     33.08     24.16
      configuration  out    4500.0     100.8 198.03 / 164.05   5375.73   5375.45     69.85     49.04
      scan           in   355.6/4000.0 181.3/100.8 -59.06 / 109.87    396.99    383.79     29.04     19.50
      scan           out  355.6/4000.0 181.3/100.8 338.82 / 234.33    348.83    342.87     69.82     40.44
      resets         in   4000.0/355.6 100.8/181.3  -26.70 / 46.33    375.02    294.92     23.49     14.97

    At the fast corner the model reads setup up to 80.1 ps and hold up to 32.5 ps better than the netlist.

Each port delay of the resolved constraints is its budget plus the clock arrival at one register near the mean::

    one register near the mean, which sign-off's helper picks.
      func   slow  late  182.56 early  154.16 ps at u_config_port.wdata_hi[17]$_SDFFE_PP0P_/CLK
      func   slow  late  321.26 early  275.26 ps at g_lane[0].u_lane/u_recip.sum_upper_s13[3][11]$_DFF_P_/CLK
      func   fast  late  100.76 early   86.19 ps at u_config_port.wdata_hi[17]$_SDFFE_PP0P_/CLK
      func   fast  late  181.25 early  156.51 ps at g_lane[0].u_lane/u_curvature.factor_high_s17[5]$_DFF_P_/CLK
      shift  slow  late  167.51 early  145.36 ps at u_config_port.cfg_ack$_SDFF_PP0_/CLK
      shift  slow  late  332.42 early  290.33 ps at u_issue/check_next_stream[7]$_DFF_P_/CLK
      shift  fast  late   95.91 early   83.84 ps at u_config_port.wdata_in[14]$_DFF_P_/CLK
      shift  fast  late  190.10 early  167.16 ps at g_lane[0].u_lane/last[18]$_SDFF_PP0_/CLK

The result latency (``build/views/base/latency.rst``): 1,024 indices of the workload run on the routed netlist, each 59
cycles, against a limit of 69 at an issue interval of 26.00 cycles. The stage-balance report puts every lane stage 18.0
to 67.8 ps from zero slack at SS.
