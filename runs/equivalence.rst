Equivalence of the placed netlist
=================================

The first check of the placed netlist against the RTL (RTL state b224c0e7) took the reference's
unknown values as free values and named no reset. After 22 minutes it ended with no answer: it
found no relation between the registers, and suggested naming the resets and letting an unknown
of the reference take any value.

The reference holds unknown values where the RTL reads past the end of a vector. Synthesis warns
of each such read; 18 were named then, in ``pimc_basis.v``, ``pimc_select.v``, ``pimc_rx_path.v``,
``pimc_network.v``, ``pimc_dp_*.v`` and ``pimc_rls.v``, and 11 remain in RTL state 368e3536. The
job now holds both resets for four cycles before it compares, and takes an unknown of the
reference as any value, as sign-off's own check does.

=================================== =============== ==================
Job                                 Netlist         Result
=================================== =============== ==================
unknowns free, no reset             placed          no answer, 22 min
unknowns any value, resets held     synthesized     equivalent, 76 s
unknowns any value, resets held     placed          equivalent, 2 min
same, RTL edited during the run     placed          no answer, 30 min
same, RTL state 368e3536            placed          equivalent, 44 s
=================================== =============== ==================

One run in the shared work tree found no relation between the registers within its 30 minutes.
The RTL had been edited between synthesis and the writing of the reference, so the two described
different designs. Runs on a fixed copy of the RTL, as in CI, do not meet this.

The proof holds ``scan_en`` at 0 and leaves the scan outputs out of both designs. It does not
cover the scan paths, nor glitches on clocks and resets. The job and the tool's own lines are in
``tools/README.rst``.
