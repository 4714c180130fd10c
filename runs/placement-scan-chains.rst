Scan chains stitched by placement
=================================

``flow/scan_stitch.tcl`` now runs in the placement step, after global
placement and before detailed placement, on the same estimated outline
(``make place timing check``). It splits the 8,043 scan flip-flops outside
the TAP into eight bands of equal count, walks each band as a snake that
starts and ends at the west edge, groups the cfg_clk flip-flops of a band
together, and gates each ``scan_out`` with test_mode.

.. image:: placement-scan-chains.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Figure
     - Before stitching
     - After stitching
   * - Setup WNS, slow corner
     - -0.245 ns
     - -0.280 ns
   * - Setup TNS, slow corner
     - -14.495 ns
     - -21.742 ns
   * - Hold WNS, slow corner (not repaired)
     - -0.418 ns
     - -0.376 ns
   * - Chain lengths
     - not stitched
     - 1006, 1005, 1006, 1005, 1005, 1006, 1005, 1005
   * - Lockup latches
     - none
     - 4, in chains 0 to 3

``scripts/check_chains.tcl`` walks each chain from ``scan_in`` to
``scan_out`` on the placed database and found 8,043 flip-flops in chains,
4 lockup latches and no miss. It was seen to fail on an opened SCD pin, a
bypassed lockup latch, a synchronizer's first stage moved to a chain's
end, a 975 against 1,035 imbalance and a TAP flip-flop in a chain.

The first run after stitching read -15.6 ns: the flow's own SDC leaves
``scan_en`` free so that its net gets buffered, which lets the timer see
``scan_in`` through the scan multiplexers against the tck to clk bound of
7.5 ns. Functional mode never selects that input, so the flow now bounds
``scan_in`` like ``scan_en`` (budget plus one clk period). Sign-off's func
mode holds ``scan_en`` at 0 and is not changed by this.

Not done: the shift simulation through every chain on the final netlist,
timing of the lockup latches with a built clock tree, and the wires from
the west-edge ports to the heads of chains 4, 5 and 7, which start near
x = 735 um because the macros fill the west end of those bands.
