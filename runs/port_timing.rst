Port timing of release 1.3
==========================

Excerpts of ``make check-port-timing`` (``checks/port_timing.tcl``, commit
6db44ff) on the release 1.3 build (``runs/release_1_3.rst``): the top and its
four partitions flat in OpenSTA, the kit's Liberty, the extracted wires with
sign-off's capacitance scaling. One line a functional interface: its worst
path against the port budget, setup at the slow corner and hold at the fast
one, in func and extest. The four sessions passed, and
``make check-port-timing-bad`` failed as it should on the AHB-Lite input
budget raised to 8.0 ns (extest, slow: -0.377 ns on ``ahb_in``, every other
interface passing). The table with release 1.1's figures beside them is in
the integration notes (section Port timing with the wrapper).

.. code-block:: text

   pass  eca func slow ref_in    setup slack 1.941 ns, 49 ports, from ref_data[42] to u_ref_in/beat_data[42]_reg/D
   pass  eca func slow err_in    setup slack 0.467 ns, 120 ports, from err2_subband[4] to u_port2/u_err_queue/window_subband[4]_reg/D
   pass  eca func slow ahb_in    setup slack 0.636 ns, 52 ports, from ahb_haddr[11] to u_ahb/ahb_hrdata[25]_reg/D
   pass  eca func slow ready_out setup slack 1.034 ns, 4 ports, from u_port3/u_err_queue/err_ready_reg/CLK to err3_ready
   pass  eca func slow coef_out  setup slack 2.454 ns, 332 ports, from u_coef_pipe3/last_valid_reg/CLK to coef3_valid
   pass  eca func slow ahb_out   setup slack 2.892 ns, 34 ports, from u_ahb/ahb_hrdata[23]_reg/CLK to ahb_hrdata[23]
   pass  eca func fast ref_in    hold slack 0.345 ns, 49 ports, from ref_data[1] to u_ref_in/beat_data[1]_reg/D
   pass  eca func fast err_in    hold slack 0.117 ns, 120 ports, from err1_q[10] to u_wrap_err1/cells[15]_reg/D
   pass  eca func fast ahb_in    hold slack 0.195 ns, 52 ports, from ahb_hwdata[8] to u_wrap_ahb_in/cells[8]_reg/D
   pass  eca func fast ready_out hold slack 0.576 ns, 4 ports, from u_port2/u_err_queue/err_ready_reg/CLK to err2_ready
   pass  eca func fast coef_out  hold slack 0.149 ns, 332 ports, from u_coef_pipe0/out_data[5]_reg/CLK to coef0_data[5]
   pass  eca func fast ahb_out   hold slack 0.519 ns, 34 ports, from u_ahb/ahb_hrdata[18]_reg/CLK to ahb_hrdata[18]
   pass  eca extest slow ref_in    setup slack 1.941 ns, 49 ports, from ref_data[42] to u_ref_in/beat_data[42]_reg/D
   pass  eca extest slow err_in    setup slack 1.841 ns, 120 ports, from err0_q[6] to u_wrap_err0/cells[11]_reg/D
   pass  eca extest slow ahb_in    setup slack 3.123 ns, 52 ports, from ahb_hsize[2] to u_wrap_ahb_in/cells[34]_reg/D
   pass  eca extest slow ready_out setup slack 1.917 ns, 4 ports, from u_wrap_ready3/cells_reg/CLK to err3_ready
   pass  eca extest slow coef_out  setup slack 2.454 ns, 332 ports, from u_coef_pipe3/last_valid_reg/CLK to coef3_valid
   pass  eca extest slow ahb_out   setup slack 3.170 ns, 34 ports, from u_wrap_ahb_out/cells[17]_reg/CLK to ahb_hrdata[17]
   pass  eca extest fast ref_in    hold slack 0.345 ns, 49 ports, from ref_data[1] to u_ref_in/beat_data[1]_reg/D
   pass  eca extest fast err_in    hold slack 0.117 ns, 120 ports, from err1_q[10] to u_wrap_err1/cells[15]_reg/D
   pass  eca extest fast ahb_in    hold slack 0.195 ns, 52 ports, from ahb_hwdata[8] to u_wrap_ahb_in/cells[8]_reg/D
   pass  eca extest fast ready_out hold slack 0.283 ns, 4 ports, from u_wrap_ready2/cells_reg/CLK to err2_ready
   pass  eca extest fast coef_out  hold slack 0.149 ns, 332 ports, from u_coef_pipe0/out_data[5]_reg/CLK to coef0_data[5]
   pass  eca extest fast ahb_out   hold slack 0.487 ns, 34 ports, from u_wrap_ahb_out/cells[18]_reg/CLK to ahb_hrdata[18]

The worst error input path in func (slow), through its wrapper mux:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock clk (rise edge)
                               3.833    3.833   clock network delay (propagated)
                               3.300    7.133 v input external delay
        1    0.003    0.027    0.003    7.136 v err2_subband[4] (in)
        1    0.004    0.064    0.620    7.757 v hold5995/X (sg13g2_dlygate4sd3_1)
        1    0.034    0.064    0.160    7.916 v input141/X (sg13g2_buf_4)
        2    0.080    0.125    0.211    8.127 v u_wrap_err2/wire4310/X (sg13g2_buf_4)
        1    0.005    0.086    0.100    8.227 ^ u_wrap_err2/_145_/Y (sg13g2_nand2_2)
        2    0.013    0.140    0.164    8.391 v u_wrap_err2/_147_/Y (sg13g2_nand2_1)
        1    0.010    0.093    0.723    9.114 v u_port2/hold9831/X (sg13g2_dlygate4sd3_1)
        1    0.010    0.046    0.157    9.272 v u_port2/input8400/X (sg13g2_buf_2)
        3    0.182    0.147    0.184    9.456 v u_port2/wire8532/X (sg13g2_buf_8)
                      0.177    0.055    9.511 v u_port2/u_err_queue/window_subband[4]_reg/D (sg13g2_sdfrbpq_1)
                                        9.511   data arrival time
   
                               7.324    7.324   clock clk (rise edge)
                               3.260   10.585   clock network delay (propagated)
                              -0.220   10.365   clock uncertainty
                               0.000   10.365   clock reconvergence pessimism
                                       10.365 ^ u_port2/u_err_queue/window_subband[4]_reg/CLK (sg13g2_sdfrbpq_1)
                              -0.386    9.978   library setup time
                                        9.978   data required time
   ---------------------------------------------------------------------------------
                                        9.978   data required time
                                       -9.511   data arrival time
   ---------------------------------------------------------------------------------
                                        0.467   slack (MET)

The worst AHB-Lite input path in func (slow), down the middle channel to
the input cells and into the bus slave:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                               0.000    0.000   clock hclk (rise edge)
                               3.472    3.472   clock network delay (propagated)
                               4.500    7.972 v input external delay
        1    0.029    0.057    0.035    8.007 v ahb_haddr[11] (in)
        1    0.022    0.049    0.142    8.148 v input3/X (sg13g2_buf_4)
        1    0.011    0.031    0.122    8.271 v u_wrap_ahb_in/wire4218/X (sg13g2_buf_8)
        1    0.011    0.031    0.112    8.382 v u_wrap_ahb_in/wire5281/X (sg13g2_buf_8)
        1    0.011    0.031    0.112    8.494 v u_wrap_ahb_in/wire5439/X (sg13g2_buf_8)
        1    0.014    0.033    0.113    8.607 v u_wrap_ahb_in/wire5876/X (sg13g2_buf_8)
        1    0.019    0.036    0.117    8.724 v u_wrap_ahb_in/wire5953/X (sg13g2_buf_8)
        2    0.419    0.225    0.197    8.921 v u_wrap_ahb_in/wire6095/X (sg13g2_buf_8)
        1    0.011    0.133    0.430    9.351 ^ u_wrap_ahb_in/_122_/Y (sg13g2_nand2_2)
        1    0.028    0.273    0.302    9.653 v u_wrap_ahb_in/_125_/Y (sg13g2_nand2_1)
        2    0.014    0.151    0.204    9.857 ^ u_ahb/_247_/Y (sg13g2_nor2_2)
        1    0.008    0.100    0.160   10.017 v u_ahb/_248_/Y (sg13g2_nand2_1)
        2    0.008    0.087    0.115   10.132 ^ u_ahb/_249_/Y (sg13g2_nor2_2)
        1    0.008    0.099    0.128   10.260 v u_ahb/_314_/Y (sg13g2_nand2_1)
        1    0.008    0.052    0.076   10.336 ^ u_ahb/_315_/Y (sg13g2_nand2_2)
        3    0.032    0.181    0.175   10.511 v u_ahb/_316_/Y (sg13g2_nand2_2)
        7    0.037    0.070    0.224   10.735 v u_ahb/fanout658/X (sg13g2_buf_4)
        4    0.018    0.045    0.148   10.883 v u_ahb/fanout657/X (sg13g2_buf_4)
        8    0.036    0.067    0.153   11.036 v u_ahb/fanout656/X (sg13g2_buf_4)
        3    0.026    0.125    0.112   11.148 ^ u_ahb/_319_/Y (sg13g2_nand2_2)
        8    0.051    0.104    0.243   11.390 ^ u_ahb/fanout640/X (sg13g2_buf_4)
        8    0.043    0.091    0.224   11.614 ^ u_ahb/fanout639/X (sg13g2_buf_4)
        1    0.007    0.103    0.122   11.736 v u_ahb/_336_/Y (sg13g2_nand2_1)
        1    0.006    0.077    0.094   11.830 ^ u_ahb/_340_/Y (sg13g2_nand2_1)
                      0.077    0.000   11.831 ^ u_ahb/ahb_hrdata[25]_reg/D (sg13g2_sdfrbpq_1)
                                       11.831   data arrival time
   
                              10.000   10.000   clock hclk (rise edge)
                               3.102   13.102   clock network delay (propagated)
                              -0.300   12.802   clock uncertainty
                               0.000   12.802   clock reconvergence pessimism
                                       12.802 ^ u_ahb/ahb_hrdata[25]_reg/CLK (sg13g2_sdfrbpq_1)
                              -0.335   12.467   library setup time
                                       12.467   data required time
   ---------------------------------------------------------------------------------
                                       12.467   data required time
                                      -11.831   data arrival time
   ---------------------------------------------------------------------------------
                                        0.636   slack (MET)
