Metal-only change of release 1.2 (layout runs)
=============================================

Release 1.2 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 ``fcs_pulled`` and ``ID`` revision 3 to
the final revision by metal only, as level ``rmsc_final_m1``. Its start is the 1.1 final's
routed block (run ``f11_9``, rebuilt from the committed files; ``make final-digests`` holds it to
the 1.1 build). The stage ``make eco-m1 LEVEL=rmsc_final_m1`` applies the committed change list
``flow/final_m1/changes.tsv`` to it and routes only the nets whose pins changed. It takes about
30 seconds on four threads, GDS and picture included.

Finding the nets
----------------

The change reads nets of the 1.1 netlist, which ``scripts/net_functions.py`` found by simulating
its logic on 8,192 random samples and then checking each match on its own cone, exhaustively up
to 22 inputs and on 262,144 samples above. The reset, the write and read decodes, the move of the
event handshake and the suppression's pull selects all have nets. Three things have none: a pull
in a valid pair (the selects of the two lanes are separate, and ``valid_p1`` only reaches the
output register's clock gates), a write of ``IRQ_ENABLE`` (folded into a clock gate's enable with
the reset), and the read of bit 5 at 0x048 and 0x04C. The change list builds them from spare
gates, and its header gives every 1.1 net that it reads with its function.

The move (``event_state`` is IDLE and a bit is pending) has one net, ``_17031_`` and its
inverse, which feed the event request, the state flops and the word's clock gate. The AND of the
five inverted pending flops (``_17027_``, one load) is cut at the move's OR gate onto a new net
that also sees pending bit 5. The D pins of ``irq``, ``apb_prdata[5]`` and ``apb_prdata[0]`` are
cut onto new nets that OR the old D with the new term, reusing the old D's complement where the
netlist had one.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Run
     - Change list
     - Result
   * - ``m1_0``
     - a trial of three moves; a list naming a missing instance
     - The trial routed with no marker in 32 s, GDS included. The bad list stopped the stage
       before any change (``line 2: no instance spare_middle_18_inv_q``).
   * - ``m1_1``
     - 5 flops stored inverted, 32 gates, 4 cut pins (``7a8ed39``)
     - Routed with no marker, 0 antenna violations, timing met in the stage's estimate. The
       sign-off (``--only``, all but the bench checks) passed frozen, routing, DRC, LVS, slack,
       clocks and IR, and failed ``equiv`` and ``rtl`` on ``irq`` and ``apb_prdata[5]``: the
       registers ``u_cdc.event_word[5]`` and ``u_regs.irq_status[5]`` found no partner. The
       inverted copy of the word bit, which like bits 0 to 4 has no reset, was paired with
       nothing, and status bit 5 reads it. ``crossings`` found the word's spare flop unlisted.
   * - ``m1_2``
     - the word bit stored as it is, read on QN as its complement (``2f95b53``); the word's
       flop listed with the event word's crossing
     - Routed with no marker; ``make m1-functions`` 12 of 12; sign-off below.

Each run was made by ``make eco-m1 LEVEL=rmsc_final_m1``, and the sign-off by ``signoff run
signoff/rmsc_final_m1.toml``; ``m1_2``'s sign-off ran with ``--record``.

The stage's log of run ``m1_2``::

    eco_m1: 32 new nets and 106 pin moves read
    eco_m1: cells, places and sizes as at the start; 106 pins moved as listed
    eco_m1: don't-touch set again on 55 spare tie nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Paths through the changed nets
------------------------------

The stage reports the worst setup path at the slow corner and the worst hold path at the fast
corner through each changed net (``7_m1_changed_paths.rpt``, estimates on the stage's own
extraction). The tightest of run ``m1_2``:

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Net
     - Endpoint
     - Setup (ps)
     - Hold (ps)
   * - ``_20673_`` (pull, lane 0)
     - ``u_fcs.out_data[4]``, ``[2]``
     - 341.6
     - 58.4
   * - ``_20686_`` (pull, lane 1)
     - ``u_fcs.out_data[16]``, ``[13]``
     - 358.6
     - 65.7
   * - ``eco_fcs_flag_d``
     - frame flag (middle set 18)
     - 400.9
     - 42.3
   * - ``eco_pulled_event_n_3``
     - pending bit 5 (middle set 7)
     - 578.1
     - 87.5
   * - ``eco_cdc_none_pending``
     - ``u_cdc.event_state[0]``, word bit 5
     - 509.1
     - 54.5
   * - ``eco_regs_enable_d``
     - enable bit 5 (north set 0)
     - 2,101.2
     - 23.3
   * - ``eco_regs_status_d``
     - status bit 5 (north set 4)
     - 741.9
     - 36.1

The block's worst paths are those of 1.1: setup +67.3 ps at SS and hold +3.9 ps at FF in the
stage's estimate, the same as on the start block.

Spares
------

``make spares-used`` lists the cells that the list takes and those left. 37 cells are used:
32 gates and 5 flops in sets middle 7, 10, 14 and 18, north 0 to 4 and the ``irq`` port set.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Region
     - Gates used, left
     - ``clk`` flops used, left
     - ``pclk`` flops used, left
   * - middle
     - 14, 214
     - 2, 24
     -
   * - north strip
     - 18, 46
     - 1, 2
     - 2, 3
   * - channels
     - 0, 144
     - 0, 24
     -

Sign-off
--------

Run ``m1_2``'s sign-off (``signoff run signoff/rmsc_final_m1.toml --record -j 12``, DEF
``e824015248e8cea4``) ended ``SIGNOFF PASS rmsc_final_m1: 29 passed``, in both modes and at
every corner. ``frozen`` passed ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against
the 1.1 final's routed block, with no cell added, moved, resized or removed. ``equiv`` and
``rtl`` compared the changed netlist with the 1.2 RTL's synthesis and with the 1.2 RTL.
``crossings`` took event word bit 5's spare flop as the event word. The figures beside 1.1's
(run ``f11_9``); arrivals are the mean ``clk`` and ``pclk`` arrival at the port registers less
the base's (run ``pnr``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (``f11_9``)
     - 1.2 (``m1_2``)
   * - Setup at SS
     - +70.9 ps
     - +70.9 ps
   * - Hold at SS, FF
     - +21.7 ps, +5.4 ps
     - +21.7 ps, +5.1 ps
   * - Scan shift setup at SS
     - +6.92 ns
     - +6.91 ns
   * - Placed cells
     - 47,253
     - 47,253
   * - Power at SS
     - 77.0 mW
     - 77.0 mW
   * - Static IR drop
     - 0.66%
     - 0.66%
   * - ``clk`` arrival against the base, SS and FF
     - +4.0 ps, +3.0 ps
     - +3.9 ps, +2.9 ps
   * - ``pclk`` arrival against the base, SS and FF
     - -1.6 ps, -1.0 ps
     - -1.0 ps, -0.7 ps
   * - Clock skew, port skew
     - 35.3 ps, 15.0 ps
     - 35.3 ps, 15.0 ps

The FF hold margin fell by 0.3 ps. Its worst path runs from ``s_axis_tvalid`` to
``u_axis_in.port_valid``, on which no changed net lies; why it moved was not traced further. The gate-level runs took longest on run 12, whose
``m1_resets`` test alone is 447,293 cycles: 623 s per start on the final netlist.
