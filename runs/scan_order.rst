Scan chain order check
======================

The shift simulation judged a chain only by what left ``scan_out``, that is by its length and its
polarity. A chain listing that held the right flops per chain in another order than the netlist
passed, and that listing (``scan_chains.tsv``) is what the tester gets. We showed it with the check
as it stood at ``523682f`` on two wrong listings. One is a copy of the base's listing with positions
369 and 370 of chain 5 swapped. The other is real: the final revision's placed netlist against the
listing that its clock tree stage writes after ordering the chains again by leaf clock net. There
nearly every flop of the 16 chains stands elsewhere, but every chain keeps its length. Both runs
ended in ``SCAN SHIFT PASS``.

The simulation now also reads every flop's output by its instance name, taken from the listing, in
listing order. An unknown name stops the simulator's elaboration, so the run fails. At 64 falling
edges, from the longest chain's length on, every flop must hold the bit of its listed position.
Before the run the script makes sure that no two positions in the block show the same 64 states,
so a flop stitched elsewhere than listed always fails. For each flop out of place it names the
position whose states the flop showed. The run takes about a second longer. ``scan-shift-bad``
now requires two failures. The first is the broken netlist, as before. The second is a copy of the
listing with positions 369 and 370 of chain 5 swapped, which must fail with ``chain 5 has 2 flops
out of place`` and with no shift mismatch on chain 5. After the clock tree the final revision's
placed netlist takes ``scan_chains_placed.tsv``, the order traced at placement, which equals the
listing that the placement wrote (compared by chain and flop).

Runs ``pnr`` and ``pnr_final`` were built again at ``523682f`` in this branch's work tree, with
placement and the ECO stage, with the flow's thread count at 2 or 3 and the simulation's at 1 or 2.
The check is at ``52aa19f`` (scripts and testbench) and ``b4e5d1e`` (make include).

.. list-table::
   :header-rows: 1
   :widths: 28 32 20 20

   * - Netlist
     - Listing
     - Check at ``523682f``
     - New check
   * - base, placed
     - as placed
     - PASS
     - PASS, 3 s in all
   * - base, routed after the ECO stage
     - as placed
     - 
     - PASS, 4 s
   * - final, placed
     - as placed (before the clock tree)
     - 
     - PASS, 3 s
   * - final, placed
     - traced at the clock tree stage
     - 
     - PASS, 2 s
   * - final, routed after the ECO stage
     - after the new order
     - 
     - PASS, 6 s
   * - base, placed
     - positions 369 and 370 of chain 5 swapped
     - PASS
     - FAIL, 2 flops out of place
   * - final, placed
     - after the new order
     - PASS
     - FAIL, 12,577 of 12,589 flops out of place, on all 16 chains

The bad cases on each of the four netlists gave the same messages. On the base's routed netlist::

    break_chain: chain 5 of 739 flops, swap at ... (position 369) and ... (position 371)
    SCAN SHIFT FAIL: the simulator exited with 1; chain 5 has 124 mismatches; chain 5 has 370 flops out of place; ...
    scan-shift-bad: the simulation failed on the broken chain 5, as it must
    swap_order: chain 5 of 739 flops, ... (position 369) and ... (position 370) swapped, written to build/scan-final/swapped/scan_chains.tsv
      out of place: chain 5 position 369 u_interp.g_pixel[1].g_direction[2].candidate_s[5][1]$_DFFE_PP_: its states are those of chain 5 position 370
      out of place: chain 5 position 370 u_interp.g_pixel[1].g_direction[0].candidate_s[5][7]$_DFFE_PP_: its states are those of chain 5 position 369
    SCAN SHIFT FAIL: the simulator exited with 1; chain 5 has 2 flops out of place; ...
    scan-shift-bad: the simulation found the two swapped flops of chain 5 out of place, as it must

Outside the make targets, on the base's placed netlist, the check also failed on a listing with the
flops of chain 3 and chain 4 at position 100 swapped (one flop out of place on each), on chain 9
listed in reverse (738 of 739, all but the middle one), on chain 9 turned by one place (739), and
on a flop name that the netlist lacks (stopped before the simulation). A probe file that names an
unknown flop stopped the simulator with an error for each such name and exit 1.

Not checked: the simulation has no delays, so shift timing and hold on the scan links stay with the
sign-off. Capture and the tester's own pattern format are not simulated. The choice of
``scan_chains_placed.tsv`` for the final's placed netlist rested on file dates; a wrong choice made
the check fail. Since ``a86427b`` ``scripts/scan_listing.py`` picks the listing whose chains match
the netlist's traced scan links, and fails naming the chains that differ when none does. ``make ci`` and ``make signoff`` were not run on this branch, and the rebuilt runs
were not compared with the signed-off DEFs.
