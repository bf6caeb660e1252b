Power
=====

Kolyma-EFC draws 49.457 mW at the slow corner on the workload of release 1.2.1's sign-off (run r10, layout ``bus_phase/6_final.odb``). This record splits that figure by cell class and takes the clock tree and the hold cells apart, as the starting point of release 1.3. Register enables and macro accesses are measured from simulation, in the run record Power activity, which holds the register groups with their enable duty and the accesses of each macro port for both releases.

Release 1.2.1
-------------

The tables were written by ``flow/power_tables.py`` on r10's sign-off folder and the flow's stage databases of that run::

    python3 flow/power_tables.py --signoff <r10>/signoff/kolyma_efc_bus_phase \
        --results <r10>/flow/results/ihp-sg13g2/kolyma_efc --eco <r10>/flow/eco --eco-rounds '5_route_prepared 5_route_chains' \
        --variant bus_phase \
        --sdc-dir build/bus_phase/source/constraints --out build/power_r10

Power by class is the grid report's split of the power check's per-instance figures, and it sums to the run's ``power_mw``. Each clock tree cell is placed in a kind by its name or master, and its stage is the number of tree cells between the clock's pad and it. Switching power is shared between wire and pins in proportion to the net's wire and pin capacitance at the slow corner. Loads are the input pins on the cell's output net, and sinks are those of registers, macros and pads. Clock pin slews were read in a session with only the typical Liberty and r10's typical SPEF, in mode func. Hold slack was read at the fast corner with r10's fast SPEF, in a session for each mode, over every endpoint that a cell reaches. Each session reproduced sign-off's worst setup and hold slack of its mode and corner within 2 ps, and the worst clock pin slew matches sign-off's own timing table.

.. table:: Power by class, kolyma_efc_bus_phase, 49.457 mW

   =====================  ======  ======  ====
   class                  cells   mW      %
   =====================  ======  ======  ====
   sequential             4859    12.102  24.5
   combinational          25730   1.553   3.1
   clock tree             1686    16.970  34.3
   SRAM macros            9       12.610  25.5
   pads                   449     6.221   12.6
   fill, tap and antenna  595870  0.000   0.0
   =====================  ======  ======  ====

.. table:: Clock tree class by kind, kolyma_efc_bus_phase (mW at the slow corner on the workload)

   =====================================  =====  ======  ======================================================================================================================================  ========  =====  =====  ======  =====  =====
   kind                                   cells  stages  masters                                                                                                                                 internal  wire   pins   total   loads  sinks
   =====================================  =====  ======  ======================================================================================================================================  ========  =====  =====  ======  =====  =====
   tree builder buffers, stage  2         1      2       1 sg13g2_buf_16                                                                                                                         0.000     0.000  0.000  0.001   2      0
   tree builder buffers, stage  3         3      3       3 sg13g2_buf_16                                                                                                                         0.012     0.002  0.004  0.018   4      0
   tree builder buffers, stage  4         5      4       5 sg13g2_buf_16                                                                                                                         0.046     0.010  0.010  0.066   6      0
   tree builder buffers, stage  5         7      5       7 sg13g2_buf_16                                                                                                                         0.058     0.018  0.011  0.088   8      0
   tree builder buffers, stage  6         7      6       7 sg13g2_buf_16                                                                                                                         0.069     0.022  0.011  0.103   7      0
   tree builder buffers, stage  7         6      7       6 sg13g2_buf_16                                                                                                                         0.069     0.032  0.014  0.116   8      0
   tree builder buffers, stage  8         8      8       8 sg13g2_buf_16                                                                                                                         0.082     0.067  0.024  0.173   22     0
   tree builder buffers, stage  9         20     9       20 sg13g2_buf_16                                                                                                                        0.142     0.126  0.028  0.296   34     0
   tree builder buffers, stage 10         29     10      29 sg13g2_buf_16                                                                                                                        0.160     0.100  0.091  0.351   131    72
   tree builder buffers, stage 11         41     11      41 sg13g2_buf_16                                                                                                                        0.463     0.158  0.114  0.735   267    250
   tree builder buffers, stage 12         28     12      28 sg13g2_buf_16                                                                                                                        0.293     0.062  0.061  0.417   144    125
   tree builder buffers, stage 13         11     13      11 sg13g2_buf_16                                                                                                                        0.087     0.015  0.027  0.129   23     0
   tree builder buffers, stage 14         41     14      41 sg13g2_buf_16                                                                                                                        0.165     0.038  0.043  0.247   124    74
   tree builder buffers, stage 15         44     15      44 sg13g2_buf_16                                                                                                                        0.261     0.069  0.070  0.400   104    0
   tree builder buffers, stage 16         99     16      99 sg13g2_buf_16                                                                                                                        0.421     0.077  0.179  0.677   449    240
   tree builder buffers, stage 17         188    17      188 sg13g2_buf_16                                                                                                                       1.054     0.231  0.414  1.700   1040   712
   tree builder buffers, stage 18         250    18      250 sg13g2_buf_16                                                                                                                       1.613     0.237  0.372  2.224   1675   1568
   tree builder buffers, stage 19         25     19      25 sg13g2_buf_16                                                                                                                        0.287     0.086  0.057  0.430   30     0
   tree builder buffers, stage 20         31     20      31 sg13g2_buf_16                                                                                                                        0.356     0.079  0.098  0.533   52     0
   tree builder buffers, stage 21         51     21      51 sg13g2_buf_16                                                                                                                        0.597     0.289  0.380  1.266   217    5
   tree builder buffers, stage 22         181    22      181 sg13g2_buf_16                                                                                                                       2.058     0.555  0.509  3.122   1217   1092
   tree builder buffers, stage 23         62     23      62 sg13g2_buf_16                                                                                                                        0.705     0.182  0.144  1.032   411    386
   tree builder buffers, stage 24         39     24      39 sg13g2_buf_16                                                                                                                        0.446     0.127  0.099  0.672   218    184
   tree builder buffers, stage 25         18     25      18 sg13g2_buf_16                                                                                                                        0.203     0.030  0.033  0.267   91     83
   tree builder buffers, stage 26         12     26      12 sg13g2_buf_16                                                                                                                        0.136     0.017  0.028  0.181   64     55
   tree builder dummy loads               318    11-27   110 sg13g2_inv_1, 78 sg13g2_inv_4, 46 sg13g2_inv_2, 36 sg13g2_buf_16, 35 sg13g2_buf_8, 6 sg13g2_inv_8, 4 sg13g2_inv_16, 3 sg13g2_buf_1  0.473     0.000  0.000  0.474   0      0
   tree builder delay buffers             0      -       -                                                                                                                                       0         0      0      0       0      0
   splits (clock_split_*)                 2      13      2 sg13g2_buf_16                                                                                                                         0.000     0.000  0.000  0.000   16     0
   far-load buffers (clock_far_*)         124    1-25    124 sg13g2_buf_8                                                                                                                        0.678     0.043  0.232  0.953   144    12
   port register delays (*_clock_delay*)  1      14      1 sg13g2_buf_2                                                                                                                          0.000     0.000  0.000  0.000   1      1
   SPI test-clock delays (*_test_delay*)  8      11-14   8 sg13g2_buf_2                                                                                                                          0.012     0.001  0.002  0.016   8      0
   bus subtree (bus_clock_*)              9      13-15   6 sg13g2_buf_8, 3 sg13g2_buf_16                                                                                                         0.070     0.098  0.018  0.186   26     17
   out_clk branch (bus_phase_*)           4      16-19   3 sg13g2_dlygate4sd3_1, 1 sg13g2_inv_8                                                                                                  0.011     0.002  0.005  0.018   4      1
   clock gates                            8      11-13   8 sg13g2_slgcp_1                                                                                                                        0.012     0.000  0.004  0.016   8      0
   clock multiplexers                     3      2-8     3 sg13g2_mux2_2                                                                                                                         0.002     0.000  0.002  0.004   3      1
   inverters                              0      -       -                                                                                                                                       0         0      0      0       0      0
   other sg13g2_buf_16                    2      2-24    2 sg13g2_buf_16                                                                                                                         0.024     0.030  0.006  0.059   6      0
   all                                    1686                                                                                                                                                   11.067    2.803  3.091  16.970
   =====================================  =====  ======  ======================================================================================================================================  ========  =====  =====  ======  =====  =====

.. table:: Hold and delay cells by endpoint class, kolyma_efc_bus_phase (worst hold slack in ns, fast corner)

   ==============  =====  ============================================================================================================  =====  ==========  =====  =============  ===========
   class           cells  masters                                                                                                       func   scan_shift  mbist  no hold check  over 0.5 ns
   ==============  =====  ============================================================================================================  =====  ==========  =====  =============  ===========
   SRAM inputs     38     25 sg13g2_dlygate4sd3_1, 8 sg13g2_buf_1, 4 sg13g2_dlygate4sd2_1, 1 sg13g2_dlygate4sd1_1                       0.153  0.153       0.153  0              0
   sensor inputs   91     83 sg13g2_dlygate4sd3_1, 6 sg13g2_dlygate4sd2_1, 2 sg13g2_buf_1                                               0.910  0.554       0.554  0              91
   port registers  19     12 sg13g2_dlygate4sd3_1, 3 sg13g2_dlygate4sd2_1, 3 sg13g2_buf_1, 1 sg13g2_dlygate4sd1_1                       0.164  0.164       0.164  0              3
   scan paths      668    400 sg13g2_dlygate4sd3_1, 129 sg13g2_dlygate4sd1_1, 83 sg13g2_buf_1, 56 sg13g2_dlygate4sd2_1                  0.146  0.146       0.146  0              0
   other           537    247 sg13g2_dlygate4sd3_1, 190 sg13g2_buf_1, 56 sg13g2_dlygate4sd1_1, 42 sg13g2_dlygate4sd2_1, 2 sg13g2_buf_2  0.149  0.149       0.149  19             0
   ==============  =====  ============================================================================================================  =====  ==========  =====  =============  ===========

.. table:: Hold and delay cells by the stage that added them, kolyma_efc_bus_phase

   ====================  =====  ===========  =============  ==============  ==========  =====
   stage                 cells  SRAM inputs  sensor inputs  port registers  scan paths  other
   ====================  =====  ===========  =============  ==============  ==========  =====
   4_1_cts               778    7            57             11              426         277
   5_1_grt               208    11           34             1               58          104
   5_2_route             0      0            0              0               0           0
   eco 5_route_prepared  364    20           0              4               184         156
   eco 5_route_chains    0      0            0              0               0           0
   5_route               0      0            0              0               0           0
   bus_phase ECO         3      0            0              3               0           0
   final only            0      0            0              0               0           0
   ====================  =====  ===========  =============  ==============  ==========  =====

The session lines of the same run::

    clock pins at typ_1p20V_25C, func: worst slew 99.9 ps at u_core.u_bank0.g_macro[0].u_ram.u_macro/B_CLK, 0 of 4877 pins (18 on macros) over 150 ps
    clock tree power: 11.067 mW internal, 2.803 mW switching wire, 3.091 mW switching pins, 0.0098 mW leakage; the 807 cells that drive register, macro or pad clock pins switch 1.072 mW of wire and 1.393 mW of pins
    hold cells: 1353 in the final database, 1350 named hold*; hold* names by stage 4_1_cts 779, 5_1_grt 986, 5_2_route 986, eco 5_route_prepared 1350, eco 5_route_chains 1350, 5_route 1350, bus_phase ECO 1350

Almost all of the clock tree's 16.97 mW is in the tree builder's own buffers, which are 1,207 ``sg13g2_buf_16`` cells drawing 15.24 mW. Across the class, 11.07 mW is internal power of the cells and 5.89 mW charges the clock nets, 2.80 mW in wire and 3.09 mW in input pins. The 807 cells that drive register, macro or pad clock pins switch only 1.07 mW of leaf wire and 1.39 mW of leaf pins, so the leaf wiring is not where the power goes. Note that the path from the ``clk`` pad to the deepest leaf passes 26 cells, because the far-load pass of the clock stage buffers trunk nets as well as leaves (``clock_far_*`` sit at stages 1 to 25). The 318 dummy loads add 0.47 mW, and the worst clock pin sees 99.9 ps, well inside the 150 ps limit.

The final database holds 1,353 hold and delay cells: the 1,350 ``hold*`` buffers of the repair passes and the three ``bus_phase_delay*`` cells of the out_clk branch. The clock stage left 779 ``hold*`` cells, of which 778 remain, after reading -3.134 ns of hold with both corners loaded (``worst slack min -3.134`` in its log), so the plan's two figures are reproduced in count. The plan places those 780 on the sensor inputs, which the tables do not bear out. Only 57 of them sit on paths from the ``sen_*`` ports, 426 sit on scan paths and 277 on other register inputs. All 91 cells on the sensor inputs keep more than 0.5 ns of hold slack at every endpoint in every mode (0.554 ns at worst, 0.910 ns in func), and 19 cells reach only the first stages of the ``efc_sync`` synchronizers, whose hold checks are false paths in every mode. These 110 cells are the ones that the final timing may not need. The scan, SRAM and other classes sit within 0.05 ns of the 0.1 ns hold margin and must stay.

Not checked: the -0.60 ns that the plan quotes for the clock stage at the fast corner alone was not re-timed, and the removal of any cell was not tried.

Correction to the sensor inputs above: the 91 cells keep their margin only at the fast corner. Sign-off judges hold at every corner, and in the test modes the sensor registers take ``clk`` through their multiplexer about 4.7 ns after the ``clk`` pin at the slow corner, against the tester's minimum input delay of 1.0 ns. Without the cells the slow corner is about 3.3 ns short there (trial e2 at global route, one corner a session), so they stay. The -3.134 ns of the clock stage's log was this slow-corner miss.

Release 1.3
-----------

Run r12 (release 1.3, commit ``06f7fda``) draws 29.00 mW at the workload and the slow corner, 41% less than r10. The tables below were written by ``make power-tables`` on r12's sign-off folder and stage databases::

    python3 flow/power_tables.py --signoff <r12>/signoff/kolyma_efc --results <r12>/flow/results/ihp-sg13g2/kolyma_efc \
        --eco <r12>/flow/eco --variant base --sdc-dir constraints --out build/power_r12

The script's first run on r12 (commit ``06f7fda``) wrote every table and then failed::

    FAIL power-tables: the clock tree kinds sum to 6.786 mW and the clock tree class to 7.230 mW; 304 cells of the power check's clock group were not matched in the database, such as clkbuf_0_u_core.u_bank0.g_macro[0].read_clk

The tree builder names the buffers below a gate made in a generate loop after its net, with the loop's brackets, and the database keeps a backslash before them that the power check drops. The script now takes the backslashes out of the database's names (commit ``0ed3a1d``), and its second run on the same folders, with ``--out build/power_r12b``, ended with exit status 0 and wrote the tables below. The tree builder's buffers are counted by stage in that run; in the first run's table they were missing.

.. table:: Power by class, kolyma_efc, 29.000 mW

   =====================  ======  =====  ====
   class                  cells   mW     %
   =====================  ======  =====  ====
   sequential             4869    7.973  27.5
   combinational          23494   1.483  5.1
   clock tree             1761    7.230  24.9
   SRAM macros            9       6.087  21.0
   pads                   449     6.228  21.5
   fill, tap and antenna  608107  0.000  0.0
   =====================  ======  =====  ====

.. table:: Clock tree class by kind, kolyma_efc (mW at the slow corner on the workload)

   ========================================================  =====  ======  ===================================================================================================  ========  =====  =====  =====  =====  =====
   kind                                                      cells  stages  masters                                                                                              internal  wire   pins   total  loads  sinks
   ========================================================  =====  ======  ===================================================================================================  ========  =====  =====  =====  =====  =====
   tree builder buffers, stage  3                            3      3       3 sg13g2_buf_8                                                                                       0.011     0.000  0.003  0.015  5      0
   tree builder buffers, stage  4                            7      4       7 sg13g2_buf_8                                                                                       0.029     0.005  0.010  0.045  13     0
   tree builder buffers, stage  5                            11     5       11 sg13g2_buf_8                                                                                      0.053     0.023  0.014  0.090  24     0
   tree builder buffers, stage  6                            9      6       9 sg13g2_buf_8                                                                                       0.036     0.023  0.006  0.064  14     0
   tree builder buffers, stage  7                            30     7       30 sg13g2_buf_8                                                                                      0.041     0.027  0.009  0.076  102    17
   tree builder buffers, stage  8                            82     8       82 sg13g2_buf_8                                                                                      0.053     0.149  0.022  0.224  358    287
   tree builder buffers, stage  9                            14     9       14 sg13g2_buf_8                                                                                      0.037     0.016  0.010  0.062  26     0
   tree builder buffers, stage 10                            40     10      40 sg13g2_buf_8                                                                                      0.147     0.250  0.049  0.447  124    50
   tree builder buffers, stage 11                            12     11      12 sg13g2_buf_8                                                                                      0.070     0.035  0.019  0.124  20     0
   tree builder buffers, stage 12                            47     12      47 sg13g2_buf_8                                                                                      0.143     0.105  0.046  0.294  166    53
   tree builder buffers, stage 13                            108    13      108 sg13g2_buf_8                                                                                     0.116     0.053  0.042  0.212  386    183
   tree builder buffers, stage 14                            212    14      212 sg13g2_buf_8                                                                                     0.264     0.128  0.072  0.464  1013   801
   tree builder buffers, stage 15                            177    15      177 sg13g2_buf_8                                                                                     0.176     0.064  0.058  0.298  935    813
   tree builder buffers, stage 16                            86     16      86 sg13g2_buf_8                                                                                      0.252     0.193  0.126  0.571  347    193
   tree builder buffers, stage 17                            133    17      133 sg13g2_buf_8                                                                                     0.587     0.290  0.332  1.210  784    448
   tree builder buffers, stage 18                            295    18      295 sg13g2_buf_8                                                                                     1.082     0.283  0.474  1.840  2048   1921
   tree builder buffers, stage 19                            8      19      8 sg13g2_buf_8                                                                                       0.047     0.014  0.021  0.082  60     55
   tree builder buffers, stage 21                            2      21      2 sg13g2_buf_8                                                                                       0.011     0.000  0.000  0.011  0      0
   tree builder dummy loads                                  326    5-20    155 sg13g2_inv_1, 85 sg13g2_inv_4, 46 sg13g2_buf_8, 30 sg13g2_inv_2, 9 sg13g2_buf_2, 1 sg13g2_inv_8  0.246     0.000  0.000  0.246  0      0
   tree builder delay buffers                                0      -       -                                                                                                    0         0      0      0      0      0
   splits (clock_split_*)                                    2      13      2 sg13g2_buf_16                                                                                      0.009     0.004  0.006  0.019  16     0
   far-load buffers (clock_far_*)                            86     1-20    86 sg13g2_buf_8                                                                                      0.399     0.032  0.062  0.494  112    48
   port register delays (*_clock_delay*)                     4      15-18   3 sg13g2_dlygate4sd3_1, 1 sg13g2_dlygate4sd1_1                                                       0.012     0.002  0.005  0.019  4      1
   SPI test-clock delays (*_test_delay*)                     0      -       -                                                                                                    0         0      0      0      0      0
   out_clk branch (inverter, bus_clock_delay*, bus_phase_*)  0      -       -                                                                                                    0         0      0      0      0      0
   bus subtree (bus_clock_*)                                 9      11-13   6 sg13g2_buf_8, 3 sg13g2_buf_16                                                                      0.069     0.073  0.018  0.160  26     17
   clock gates                                               53     5-12    53 sg13g2_slgcp_1                                                                                    0.077     0.001  0.007  0.085  53     1
   clock multiplexers                                        2      2       2 sg13g2_mux2_2                                                                                      0.002     0.004  0.002  0.008  3      0
   inverters                                                 1      14      1 sg13g2_inv_8                                                                                       0.002     0.000  0.000  0.002  1      0
   other sg13g2_buf_16                                       2      2-19    2 sg13g2_buf_16                                                                                      0.024     0.038  0.008  0.069  8      0
   all                                                       1761                                                                                                                3.991     1.813  1.420  7.230
   ========================================================  =====  ======  ===================================================================================================  ========  =====  =====  =====  =====  =====

.. table:: Hold and delay cells by endpoint class, kolyma_efc (worst hold slack in ns, fast corner)

   ==============  =====  ============================================================================================  =====  ==========  =====  =============  ===========
   class           cells  masters                                                                                       func   scan_shift  mbist  no hold check  over 0.5 ns
   ==============  =====  ============================================================================================  =====  ==========  =====  =============  ===========
   SRAM inputs     63     53 sg13g2_dlygate4sd3_1, 5 sg13g2_dlygate4sd2_1, 3 sg13g2_buf_1, 2 sg13g2_dlygate4sd1_1       0.120  0.120       0.120  0              0
   sensor inputs   128    107 sg13g2_dlygate4sd3_1, 17 sg13g2_buf_1, 4 sg13g2_dlygate4sd1_1                             0.768  0.675       0.675  0              128
   port registers  18     8 sg13g2_dlygate4sd3_1, 6 sg13g2_buf_1, 3 sg13g2_dlygate4sd2_1, 1 sg13g2_dlygate4sd1_1        0.159  0.153       0.153  0              7
   scan paths      63     53 sg13g2_dlygate4sd3_1, 8 sg13g2_dlygate4sd1_1, 1 sg13g2_buf_1, 1 sg13g2_dlygate4sd2_1       0.158  0.158       0.158  0              0
   other           549    338 sg13g2_dlygate4sd3_1, 138 sg13g2_buf_1, 47 sg13g2_dlygate4sd1_1, 26 sg13g2_dlygate4sd2_1  0.120  0.120       0.120  0              2
   ==============  =====  ============================================================================================  =====  ==========  =====  =============  ===========

.. table:: Hold and delay cells by the stage that added them, kolyma_efc

   ====================  =====  ===========  =============  ==============  ==========  =====
   stage                 cells  SRAM inputs  sensor inputs  port registers  scan paths  other
   ====================  =====  ===========  =============  ==============  ==========  =====
   4_1_cts               539    10           128            16              15          370
   5_1_grt               12     3            0              0               3           6
   5_2_route             0      0            0              0               0           0
   eco 5_route_prepared  269    50           0              1               45          173
   eco 5_route_branch    1      0            0              1               0           0
   5_route               0      0            0              0               0           0
   final only            0      0            0              0               0           0
   ====================  =====  ===========  =============  ==============  ==========  =====

clock pins at typ_1p20V_25C, func: worst slew 178.7 ps at u_core.u_bank1.g_macro[3].u_ram.u_macro/A_CLK, 5 of 4887 pins (18 on macros) over 150 ps
clock tree power: 3.991 mW internal, 1.813 mW switching wire, 1.420 mW switching pins, 0.0057 mW leakage; the 889 cells that drive register, macro or pad clock pins switch 0.794 mW of wire and 0.808 mW of pins
hold cells: 821 in the final database, 817 named hold*; hold* names by stage 4_1_cts 536, 5_1_grt 548, 5_2_route 548, eco 5_route_prepared 817, eco 5_route_branch 817, 5_route 817

The session lines of the second run::

    clock pins at typ_1p20V_25C, func: worst slew 178.7 ps at u_core.u_bank1.g_macro[3].u_ram.u_macro/A_CLK, 5 of 4887 pins (18 on macros) over 150 ps
    clock tree power: 3.991 mW internal, 1.813 mW switching wire, 1.420 mW switching pins, 0.0057 mW leakage; the 889 cells that drive register, macro or pad clock pins switch 0.794 mW of wire and 0.808 mW of pins
    hold cells: 821 in the final database, 817 named hold*; hold* names by stage 4_1_cts 536, 5_1_grt 548, 5_2_route 548, eco 5_route_prepared 817, eco 5_route_branch 817, 5_route 817

In both runs the out_clk branch's four delay cells and its inverter are not in the kind of their own: the power check does not put the delay cells in its clock group, and the inverter is counted with the inverters. The kind "SPI test-clock delays" of this run's table is the one that later became "clock multiplexer tap delays".

The clock tree class fell from 16.97 mW to 7.23 mW. The tree builder's buffers are ``sg13g2_buf_8`` and no longer ``sg13g2_buf_16``, and the tree stage's estimate on release 1.2.1's RTL put that change alone at 16.74 to 10.84 mW (trials c0 and c1, ``make power-estimate`` with r10's activity). The rest is the gating: the leaves behind the 45 new gates toggle only while their gates are open. The class now holds 3.99 mW of internal power and 3.23 mW of switching, against 11.07 and 5.89 mW. The tree builder's 1,276 ``sg13g2_buf_8`` buffers draw 6.129 mW, and the 295 at stage 18, most of them leaves, draw the most, 1.840 mW.

The sequential class fell from 12.10 mW to 7.97 mW, because 2,050 flops take a clock edge on average against 3,477 (run record Power activity). The macros fell from 12.61 mW to 6.09 mW. The bitmap macros' clear writes of words that read zero are gone (21,718 in the workload), and the read-data registers that follow the macros are clocked only after a read. Pads (6.23 mW) and combinational logic (1.48 mW) are as before.

.. list-table:: Release 1.2.1 against release 1.3 (sign-off power at the slow corner, mW)
   :header-rows: 1

   * - Class
     - r10
     - r12
     - Change
   * - clock tree
     - 16.970
     - 7.230
     - -9.740
   * - sequential
     - 12.102
     - 7.973
     - -4.129
   * - SRAM macros
     - 12.610
     - 6.087
     - -6.523
   * - pads
     - 6.221
     - 6.228
     - +0.007
   * - combinational
     - 1.553
     - 1.483
     - -0.070
   * - total
     - 49.457
     - 29.000
     - -20.457

The final database holds 821 hold and delay cells against 1,353, and the target of 700 is missed. The tree stage left 539 (r10: 778). Its scan-path cells fell from 426 to 15 once the chain was stitched by clock gate, and its repair read each mode's case analysis. The ECO's first round added 269 more at its 0.15 ns margin on the extracted routes (r10: 364), 173 of them on other register inputs and 50 on SRAM inputs. The 128 cells on the sensor inputs are needed at the slow corner in the test modes (see the correction above). The 370 cells of the tree stage in the class "other" were not traced on r12. In trial d1, on the same RTL, the largest groups of the tree stage's cells were on the Huffman table's length registers (100) and the cell counter (82), on paths between gated branches whose arrivals the tree builder balances coarsely.

Not checked: whether any hold cell could be removed.

Release 1.3.1
-------------

Run r14 (release 1.3.1, commit ``4d9d3b3``) is release 1.3's RTL with a new clock stage for the port registers (run record Release 1.3.1). It draws 29.02 mW at the workload and the slow corner, and its clock tree class 7.28 mW, against r12's 29.00 and 7.23 mW. The tables below were written by ``make power-tables`` on r14's sign-off folder and stage databases (``--out build/power_r14``), which ended with exit status 0.

.. table:: Power by class, kolyma_efc, 29.019 mW

   =====================  ======  =====  ====
   class                  cells   mW     %
   =====================  ======  =====  ====
   sequential             4869    7.972  27.5
   combinational          23421   1.450  5.0
   clock tree             1762    7.281  25.1
   SRAM macros            9       6.087  21.0
   pads                   449     6.228  21.5
   fill, tap and antenna  608574  0.000  0.0
   =====================  ======  =====  ====

.. table:: Hold and delay cells by endpoint class, kolyma_efc (worst hold slack in ns, fast corner)

   ==============  =====  ============================================================================================  =====  ==========  =====  =============  ===========
   class           cells  masters                                                                                       func   scan_shift  mbist  no hold check  over 0.5 ns
   ==============  =====  ============================================================================================  =====  ==========  =====  =============  ===========
   SRAM inputs     49     40 sg13g2_dlygate4sd3_1, 4 sg13g2_dlygate4sd2_1, 3 sg13g2_buf_1, 2 sg13g2_dlygate4sd1_1       0.153  0.153       0.153  0              0
   sensor inputs   88     54 sg13g2_dlygate4sd3_1, 20 sg13g2_buf_1, 14 sg13g2_dlygate4sd1_1                             0.598  0.598       0.598  0              88
   port registers  14     7 sg13g2_dlygate4sd3_1, 4 sg13g2_buf_1, 3 sg13g2_dlygate4sd1_1                                0.141  0.149       0.149  0              7
   scan paths      60     50 sg13g2_dlygate4sd3_1, 7 sg13g2_dlygate4sd1_1, 2 sg13g2_dlygate4sd2_1, 1 sg13g2_buf_1       0.147  0.147       0.147  0              0
   other           516    250 sg13g2_dlygate4sd3_1, 171 sg13g2_buf_1, 84 sg13g2_dlygate4sd1_1, 11 sg13g2_dlygate4sd2_1  0.127  0.127       0.127  0              1
   ==============  =====  ============================================================================================  =====  ==========  =====  =============  ===========

.. table:: Hold and delay cells by the stage that added them, kolyma_efc

   ====================  =====  ===========  =============  ==============  ==========  =====
   stage                 cells  SRAM inputs  sensor inputs  port registers  scan paths  other
   ====================  =====  ===========  =============  ==============  ==========  =====
   4_1_cts               456    11           88             12              15          330
   5_1_grt               10     3            0              0               2           5
   5_2_route             0      0            0              0               0           0
   eco 5_route_prepared  260    35           0              1               43          181
   eco 5_route_branch    1      0            0              1               0           0
   5_route               0      0            0              0               0           0
   final only            0      0            0              0               0           0
   ====================  =====  ===========  =============  ==============  ==========  =====

clock pins at typ_1p20V_25C, func: worst slew 189.0 ps at u_core.u_bank1.g_macro[2].u_ram.u_macro/A_CLK, 4 of 4887 pins (18 on macros) over 150 ps
clock tree power: 3.979 mW internal, 1.878 mW switching wire, 1.419 mW switching pins, 0.0057 mW leakage; the 883 cells that drive register, macro or pad clock pins switch 0.785 mW of wire and 0.803 mW of pins
hold cells: 727 in the final database, 723 named hold*; hold* names by stage 4_1_cts 453, 5_1_grt 463, 5_2_route 463, eco 5_route_prepared 723, eco 5_route_branch 723, 5_route 723

The session lines of the same run::

    clock pins at typ_1p20V_25C, func: worst slew 189.0 ps at u_core.u_bank1.g_macro[2].u_ram.u_macro/A_CLK, 4 of 4887 pins (18 on macros) over 150 ps
    clock tree power: 3.979 mW internal, 1.878 mW switching wire, 1.419 mW switching pins, 0.0057 mW leakage; the 883 cells that drive register, macro or pad clock pins switch 0.785 mW of wire and 0.803 mW of pins
    hold cells: 727 in the final database, 723 named hold*; hold* names by stage 4_1_cts 453, 5_1_grt 463, 5_2_route 463, eco 5_route_prepared 723, eco 5_route_branch 723, 5_route 723

The final database holds 723 ``hold*`` cells and the out_clk branch's four delay cells, against r12's 817 and four, and the target of 700 is missed by 23. The sensor inputs take 88 cells against 128: in the test modes their registers now meet the mean of ``clk`` (3.30 ns at the slow corner) where r12 clocked them about 1 ns after it, so the tester's data needs less delay. The class "other" holds 516, 330 of them from the tree stage and 181 from the ECO's first round. Run r13, whose clock stage differed only in how it reached the sensor registers, ended with 699 ``hold*`` cells, so the count moves by some tens between layouts of the same RTL.

The four clock pins over 150 ps at the typical corner are macro clock pins, which sign-off's slew item leaves out (it counts 4,869 of the 4,887 clock pins); their Liberty limit is 0.476 ns.
