Runs
====

One row per run that reached a stage, newest last. Slack is in ps at SS in ``func`` with 5%
OCV and the specification's uncertainty; at placement the clocks are ideal. Hold is the worst
hold slack at the flow's fast corner. Cells are placed standard cells without taps, fill or
decap. Run folders are under ``build/`` and are not kept; the records below give what each run
decided.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 9 9 9 9 9 9

   * - Run
     - Netlist
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells / um2
   * - synth
     - RTL at ``5db92f5``, no clock gates, ``GRAD_TERMS`` 8
     - synthesis
     - -97
     - 
     - 
     - 
     - 
     - 45,505 / 6,432
   * - pnr_lead1
     - as above
     - floorplan (stopped)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pnr_g8
     - clock gates, ``GRAD_TERMS`` 8
     - placement
     - +100.6
     - 0
     - -18.6
     - 1
     - 
     - 35,771 / 6,741
   * - pnr_g10
     - clock gates, ``GRAD_TERMS`` 10
     - placement
     - +96.6
     - 0
     - -18.6
     - 3
     - 
     - 37,178 / 6,978
   * - pnr_g10b
     - as pnr_g10, outline from its area
     - placement
     - +94.4
     - 0
     - -18.6
     - 0
     - 
     - see record
