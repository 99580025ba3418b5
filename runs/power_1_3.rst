Power of release 1.3 (level rmsc_lp)
====================================

The low-power level draws 52.82 mW at SS on the workload, against 77.01 mW for release 1.2 and
the goal of 55.0 mW, in its sign-off with ``--record`` of run ``lp_2`` (the layout of commit
``e035294``, recorded in ``runs/signoff.csv`` at ``42f939e``). Release 1.2's figures are those of its release run of
``6a5b933``. Both breakdowns come from ``scripts/power_breakdown.py`` on the sign-off's own
output with the routed netlist, and the side-by-side tables below from::

    scripts/power_compare.py --before 1.2 SIGNOFF_1_2 design_final_m1.json NETLIST_1_2 \
        --after 1.3 build/signoff/rmsc_lp design_lp.json build/pnr_lp/results/asap7/rmsc/base/6_final.v

Where the saving comes from
---------------------------

Of the 24.19 mW saved, 20.81 mW is the SRAMs' clock pins. Their timing views charge 1.345 pJ on
every rising edge, selected or not, and with the gates a line bank is clocked only in the 19.0%
of the workload's cycles that read or write it (the direction SRAM in 20.3%). Each SRAM now
draws 0.54 mW on its clock pin (0.58 mW for the direction SRAM) against 2.85 mW. The saving
rests on that accounting: a memory whose own clock stops when it is deselected would draw far
less on a deselected edge, and a gate in front of it would then save far less. The 26.0 mW of
the specification's fixed SRAM figure is unchanged, as no design change moves it.

The standard cells save 3.38 mW: from 24.06 mW in release 1.2 to 20.68 mW. The first routed
level with the SRAM gates alone (run ``lp_1``, 55.86 mW) had 23.72 mW of standard cells, 0.34
mW below release 1.2's, which is what re-implementing the level moved. The merge of the clock
gates that share an enable (``runs/release_1_3_flow.rst``) then took 3.04 mW off the clock
tree: the free tree from 3.69 to 1.95 mW and the gates from 1.56 to 0.46 mW, for 0.28 mW less
below the gates and a wash in the flip-flops and logic.

Sign-off power groups
~~~~~~~~~~~~~~~~~~~~~

==============================================  ==========  ==========  ==========
group, mW                                              1.2         1.3      change
==============================================  ==========  ==========  ==========
internal                                            40.151      17.584     -22.567
switching                                            8.900       7.320      -1.580
leakage                                              1.958       1.916      -0.042
fixed SRAM figure (total less the three above)      26.000      26.000      +0.000
clock network                                        7.869       4.483      -3.386
sequential                                           9.490       9.465      -0.025
combinational                                        6.699       6.733      +0.034
macro                                               52.952      32.140     -20.812
pad                                                  0.000       0.000      +0.000
total                                               77.009      52.820     -24.189
==============================================  ==========  ==========  ==========

Power by kind
~~~~~~~~~~~~~

================================  ==========  ==========  ==========
group, mW                                1.2         1.3      change
================================  ==========  ==========  ==========
SRAM macros                           26.952       6.140     -20.812
clock tree buffers and inverters       6.373       4.028      -2.345
clock gates                            1.496       0.455      -1.041
flip-flops                             9.490       9.465      -0.025
other logic                            6.699       6.733      +0.034
tie, fill, tap and decap               0.000       0.000      +0.000
all instances                         51.009      26.820     -24.189
fixed SRAM figure                     26.000      26.000      +0.000
total                                 77.009      52.820     -24.189
================================  ==========  ==========  ==========

Power by clock gating
~~~~~~~~~~~~~~~~~~~~~

==============================  ==========  ==========  ==========
group, mW                              1.2         1.3      change
==============================  ==========  ==========  ==========
clock buffers of the free tree       4.030       1.946      -2.084
clock gates                          1.496       0.455      -1.041
clock buffers below a gate           2.342       2.082      -0.260
flip-flops on the free tree          1.392       1.404      +0.012
flip-flops behind a gate             8.098       8.061      -0.037
logic and physical cells             6.699       6.733      +0.034
SRAM macros                         26.952       6.140     -20.812
all instances                       51.009      26.820     -24.189
==============================  ==========  ==========  ==========

The full breakdown of release 1.3
---------------------------------

Power by unit
~~~~~~~~~~~~~

=========================================  ======  ===========  ============  ==========  ========
                                            cells  internal mW  switching mW  leakage mW  total mW
=========================================  ======  ===========  ============  ==========  ========
u_gradient                                   9702        2.926         1.577       0.183     4.685
clock tree (buffers and gates)               1555        1.881         2.553       0.048     4.483
u_window                                     4968        2.759         1.514       0.069     4.342
u_interp                                     3695        1.421         0.386       0.049     1.857
u_direction                                  4826        0.905         0.319       0.082     1.306
u_fcs                                        2361        0.783         0.281       0.032     1.096
u_line_ctrl                                   944        0.341         0.111       0.013     0.465
u_axis_out                                   1623        0.233         0.089       0.031     0.352
u_axis_in                                    2685        0.238         0.037       0.042     0.316
u_pd                                          858        0.129         0.072       0.011     0.212
g_bank[1]                                    1025        0.124         0.070       0.016     0.210
g_bank[0]                                     975        0.126         0.052       0.015     0.194
g_bank[3]                                     981        0.114         0.050       0.015     0.179
g_bank[4]                                     994        0.111         0.044       0.015     0.170
g_bank[2]                                     997        0.117         0.038       0.015     0.170
g_bank[5]                                     996        0.110         0.040       0.015     0.165
g_bank[6]                                     959        0.103         0.039       0.014     0.157
g_bank[7]                                    1136        0.102         0.032       0.016     0.151
spare cells                                   549        0.059         0.000       0.004     0.064
u_regs                                       1658        0.010         0.000       0.030     0.040
u_cdc                                         797        0.023         0.000       0.012     0.035
synthesis and repair cells, no unit found     405        0.000         0.000       0.027     0.027
u_rst_core                                      6        0.003         0.000       0.000     0.003
u_rst_apb                                       6        0.000         0.000       0.000     0.000
fill, tap, decap and tie                   229156        0.000         0.000       0.000     0.000
SRAM macros                                     9        4.963         0.016       1.160     6.140
all instances                              273866       17.584         7.320       1.916    26.820
fixed SRAM figure                               9                                           26.000
total                                                                                       52.820
=========================================  ======  ===========  ============  ==========  ========

Units are the first level of the instance name. SRAMs, clock buffers and gates, spare cells and physical cells are rows of their own whatever their names. Cells that synthesis or repair left without a hierarchical name take the commonest unit of the cells they drive, else of their drivers, in 6_final.v.

Power by kind
~~~~~~~~~~~~~

================================  ======  ===========  ============  ==========  ========
                                   cells  internal mW  switching mW  leakage mW  total mW
================================  ======  ===========  ============  ==========  ========
SRAM macros                            9        4.963         0.016       1.160     6.140
clock tree buffers and inverters    1030        1.557         2.436       0.034     4.028
clock gates                          525        0.324         0.117       0.014     0.455
flip-flops                         12652        7.892         1.251       0.322     9.465
other logic                        30439        2.848         3.499       0.385     6.733
tie, fill, tap and decap          229211        0.000         0.000       0.000     0.000
all instances                     273866       17.584         7.320       1.916    26.820
fixed SRAM figure                      9                                           26.000
total                                                                              52.820
================================  ======  ===========  ============  ==========  ========

Kinds follow the sign-off's own grouping (power/clocks.log): clock cells drive a clock, flip-flops are its registers less the SRAMs, and all else is logic or physical cells.

Power by clock gating
~~~~~~~~~~~~~~~~~~~~~

==============================  ======  ===========  ============  ==========  ========
                                 cells  internal mW  switching mW  leakage mW  total mW
==============================  ======  ===========  ============  ==========  ========
clock buffers of the free tree     276        0.742         1.197       0.006     1.946
clock gates                        525        0.324         0.117       0.014     0.455
clock buffers below a gate         754        0.815         1.239       0.028     2.082
flip-flops on the free tree       1040        1.260         0.120       0.024     1.404
flip-flops behind a gate         11612        6.632         1.132       0.298     8.061
logic and physical cells        259650        2.848         3.499       0.385     6.733
SRAM macros                          9        4.963         0.016       1.160     6.140
all instances                   273866       17.584         7.320       1.916    26.820
==============================  ======  ===========  ============  ==========  ========

The free tree is the part of the clock tree that no clock gate drives. A cell is behind a gate where a clock gate lies on the path up from its clock or input pin in 6_final.v.

Leakage by threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ======  ==========  =======
                cells  leakage mW    share
=============  ======  ==========  =======
LVT            267696       0.608   31.7 %
RVT                 0       0.000    0.0 %
SLVT             6161       0.148    7.7 %
SRAM macros         9       1.160   60.6 %
all instances  273866       1.916  100.0 %
=============  ======  ==========  =======

The threshold voltage is the cell name's suffix (_L, _R, _SL).

Power per SRAM
~~~~~~~~~~~~~~

================  ===============  ============  =============  ============  ==========  ========  ========  ===========
                             cell  clock pin mW  other pins mW  read data mW  leakage mW  timer mW  fixed mW  sign-off mW
================  ===============  ============  =============  ============  ==========  ========  ========  ===========
g_bank[0].u_bank  fakeram_256x128         0.541          0.006         0.002       0.129     0.678     3.000        3.678
g_bank[1].u_bank  fakeram_256x128         0.541          0.006         0.002       0.129     0.678     3.000        3.678
g_bank[2].u_bank  fakeram_256x128         0.541          0.006         0.002       0.129     0.678     3.000        3.678
g_bank[3].u_bank  fakeram_256x128         0.541          0.006         0.002       0.129     0.678     3.000        3.678
g_bank[4].u_bank  fakeram_256x128         0.541          0.006         0.002       0.129     0.678     3.000        3.678
g_bank[5].u_bank  fakeram_256x128         0.541          0.006         0.001       0.129     0.678     3.000        3.678
g_bank[6].u_bank  fakeram_256x128         0.541          0.006         0.001       0.129     0.677     3.000        3.677
g_bank[7].u_bank  fakeram_256x128         0.541          0.006         0.001       0.129     0.677     3.000        3.677
u_direction        fakeram_256x64         0.580          0.006         0.002       0.129     0.717     2.000        2.717
all SRAMs                       9         4.910          0.054         0.016       1.160     6.140    26.000       32.140
================  ===============  ============  =============  ============  ==========  ========  ========  ===========

The clock pin column is the Liberty energy of the clock pin times its activity. Other pins is the rest of the timer's internal power, and read data the switching power of the rd_out nets. The fixed column is power.macro_mw, which the sign-off adds on top of the timer's figure.

Other pins against the Liberty energies times activity: control pins only on 9 of 9 SRAMs.
The timer charges ce_in and we_in only. The address and data buses would add 0.0376, 0.0376, 0.0361, 0.0363, 0.0380, 0.0380, 0.0368, 0.0371, 0.0136 mW by their Liberty energies and activity.

SRAM clock-pin energy at 0.943 ns (1.060 GHz)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  ==========  ===========  ============  =======  ======  ===============
cell             count     charged  pJ per edge  pJ per cycle  mW each  mW all  leakage mW each
===============  =====  ==========  ===========  ============  =======  ======  ===============
fakeram_256x128      8  every edge        1.345         2.690    2.853  22.821            0.129
fakeram_256x64       1  every edge        1.345         2.690    2.853   2.853            0.129
===============  =====  ==========  ===========  ============  =======  ======  ===============

All SRAMs' clock pins draw 25.673 mW, 48.6 % of the sign-off total of 52.820 mW and 95.7 % of the timer's 26.820 mW.

SRAM selection on the workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ======  ======  =======  =========================
                    read   write  neither  cycles read / write / all
================  ======  ======  =======  =========================
g_bank[0].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[1].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[2].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[3].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[4].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[5].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[6].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
g_bank[7].u_bank  16.3 %   2.7 %   81.0 %         3073 / 512 / 18894
u_direction        9.5 %  10.8 %   79.7 %        1792 / 2048 / 18894
================  ======  ======  =======  =========================

From the duty of ce_in and we_in in the sign-off's own activity run (18894 cycles of clk at 0.943 ns). A cycle with ce_in high is a write when we_in is high and a read otherwise, and we_in is taken to be high only with ce_in.

Checks
~~~~~~

- pass: clock + sequential + combinational + macro + pad = total (52.820 against 52.820)
- pass: fixed SRAM figure = power.macro_mw x macros (26.000 against 26.000)
- pass: pins with activity in power.log = annotated pins (180214 against 180214)
- pass: instances: internal = sign-off internal (17.584 against 17.584)
- pass: instances: switching = sign-off switching (7.320 against 7.320)
- pass: instances: leakage = sign-off leakage (1.916 against 1.916)
- pass: units + fixed SRAM figure = sign-off total (52.820 against 52.820)
- pass: clock buffers + gates = sign-off clock group (4.483 against 4.483)
- pass: flip-flops = sign-off sequential group (9.465 against 9.465)
- pass: other logic + physical cells = sign-off combinational group (6.733 against 6.733)
- pass: SRAM macros + fixed figure = sign-off macro group (32.140 against 32.140)
- pass: clock gating groups = instances (26.820 against 26.820)
- pass: leakage by threshold voltage = sign-off leakage (1.916 against 1.916)
- pass: SRAM other pins explained by the Liberty energies (0 against 0)
- pass: SRAMs + fixed figure = sign-off macro group (32.140 against 32.140)


Not checked
-----------

The SRAM figures rest on their typical-only views and the specification's fixed figures. The
unit split of cells that synthesis or repair left without a hierarchical name is the script's
estimate. The workload is the one run of the sign-off's power check (``workload``, seed 1), and
no other traffic was simulated for power.
