Data RAM load path at the slow corner
=====================================

Design review finding R6 showed that a data RAM load aligned and written
straight into the register file would not fit the period. The design takes the
aligned load into one load register instead. This report times that path on
the routed partition (flow at commit babcd17), at the slow corner with the extracted parasitics of the flow's
final stage, the specification's 0.26 ns uncertainty and 5% derates. It was
made with ``report_checks -from`` the data RAM's A_CLK pin.

The worst path runs from the data RAM to bit 23 of the load register: 5.43 ns in
the SRAM, 1.63 ns of alignment and buffering, and +0.842 ns of slack. No path
from the data RAM reaches the register file in the same cycle.

::

    Startpoint: u_lsu.u_data_ram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_lsu.lr_data[23]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    
         Cap     Slew    Delay     Time   Description
    ---------------------------------------------------------------------------
                         0.000    0.000   clock core_clk (rise edge)
                         1.206    1.206   clock network delay (propagated)
                0.087    0.000    1.206 ^ u_lsu.u_data_ram.u_macro/A_CLK (RM_IHPSG13_1P_256x32_c2_bm_bist)
       0.006    0.070    5.432    6.638 ^ u_lsu.u_data_ram.u_macro/A_DOUT[7] (RM_IHPSG13_1P_256x32_c2_bm_bist)
       0.028    0.104    0.176    6.814 ^ rebuffer4271/X (sg13g2_buf_2)
       0.007    0.133    0.161    6.975 v _22152_/Y (sg13g2_a22oi_1)
       0.004    0.150    0.176    7.151 ^ _22153_/Y (sg13g2_nor3_1)
       0.003    0.067    0.095    7.246 v _22160_/Y (sg13g2_nor3_1)
       0.011    0.235    0.115    7.361 ^ _22161_/Y (sg13g2_o21ai_1)
       0.009    0.203    0.233    7.593 v _22190_/Y (sg13g2_a221oi_1)
       0.012    0.128    0.171    7.764 ^ _22193_/Y (sg13g2_nor2_2)
       0.011    0.084    0.121    7.885 v _22194_/Y (sg13g2_inv_1)
       0.003    0.125    0.078    7.963 ^ _22204_/Y (sg13g2_o21ai_1)
       0.061    0.203    0.294    8.257 ^ rebuffer2163/X (sg13g2_buf_2)
                0.203    0.006    8.263 ^ u_lsu.lr_data[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  8.263   data arrival time
    
                         8.510    8.510   clock core_clk (rise edge)
                         1.162    9.672   clock network delay (propagated)
                        -0.260    9.412   clock uncertainty
                         0.068    9.479   clock reconvergence pessimism
                                  9.479 ^ u_lsu.lr_data[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                        -0.374    9.106   library setup time
                                  9.106   data required time
    ---------------------------------------------------------------------------
                                  9.106   data required time
                                 -8.263   data arrival time
    ---------------------------------------------------------------------------
                                  0.842   slack (MET)
