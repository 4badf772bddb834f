Equivalence of the placed netlist
=================================

The first check of the placed netlist against the RTL (RTL state b224c0e7) took the reference's
unknown values as free values and named no reset. After 22 minutes it ended with no answer: it
found no relation between the registers, and suggested naming the resets and letting an unknown
of the reference take any value.

The reference holds unknown values where the RTL reads past the end of a vector. Synthesis warns
of each such read; 18 were named then, in ``pimc_basis.v``, ``pimc_select.v``, ``pimc_rx_path.v``,
``pimc_network.v``, ``pimc_dp_*.v`` and ``pimc_rls.v``, and 11 remained in RTL state 368e3536. The
job was then changed to hold both resets for four cycles before it compares, and to take an
unknown of the reference as any value.

=================================== =============== ==================
Job                                 Netlist         Result
=================================== =============== ==================
unknowns free, no reset             placed          no answer, 22 min
unknowns any value, resets held     synthesized     equivalent, 76 s
unknowns any value, resets held     placed          equivalent, 2 min
same, RTL edited during the run     placed          no answer, 30 min
same, RTL state 368e3536            placed          equivalent, 44 s
unknowns free, RTL state 28b0d3db   placed          equivalent, 35 s
same, slot read left unguarded      placed          no answer, 22 min
same reference, unknowns any value  placed          equivalent, 34 s
=================================== =============== ==================

One run in the shared work tree found no relation between the registers within its 30 minutes.
The RTL had been edited between synthesis and the writing of the reference, so the two described
different designs. Runs on a fixed copy of the RTL, as in CI, do not meet this.

Reads past the end and free unknowns
------------------------------------

Every committed state of the RTL synthesizes without a warning of a read past the end. The reads
named at 368e3536 had been coded within range before the RTL was committed, most of them by
widening the vector with zeros to the range of its index (``used_wide``, ``slot_wide``,
``held_wide``, ``wide_mask``, ``desc_table``, ``term_table``). One read still passed the end in
the reference: ``slot_used[pending_slot]`` in ``pimc_dp_slots.v``, with 12 slots and a 4-bit slot
number. A command that names slot 12 to 15 reaches it, and ``slot_valid`` refuses that command,
so synthesis does not warn of the read, but the reference still holds an unknown there. The read
now goes through a 16-entry copy of the table. Entries 12 to 15 repeat entries 4 to 7, which is
what synthesis had built for them, so the netlist is the same file, byte for byte, as that of RTL
state 3970d06, and the layout did not change.

After the change the reference of RTL state 28b0d3db has no index that can pass the end of its
vector, at two and three lanes. It still holds unknowns of two other kinds, and neither can be
reached: the defaults of ``case`` statements that name every value, and guards that the reference
adds to reads it cannot bound, such as the read of ``hold`` in ``pimc_rls.v``, whose highest bit
is 487 of 512.

The job now takes an unknown of the reference as free, so the netlist must agree with the
reference whatever value the unknown holds. Run ``equiv-28b0d3db`` (``make place equivalence
THREADS=4`` on RTL state 28b0d3db) proved the placed netlist equivalent in 35 seconds, and the
claim of the pass no longer includes unknowns taken as any value.

To see that the setting matters, the reference was written once more from a copy of the RTL in
which the slot table is read without ``slot_valid``, so that a refused command makes ``free_ok``
unknown, and checked against the same placed netlist. With unknowns free the check ended with no
answer after 22 minutes, which fails ``make equivalence``. With unknowns taken as any value the
same reference passed in 34 seconds, because the checker chose the value that matched the netlist.

The function checks passed on RTL state 28b0d3db (run ``function-28b0d3db``, ``signoff run
signoff/pimc.toml --only lock,design,bench,coverage,mutants -j 4``, 11 minutes) with the figures
of run ``signoff-c9bb0b8``: 99.7% of lines and 99.1% of branches, 28 of 30 mutants and 17 of 20
in control logic. The datapath unit testbench passed in the four-state simulator. It has no
command for slots 12 to 15. A copy of it with three such commands, kept out of the repository,
saw all three refused and no unknown on the command results, on the old and the new RTL alike.

The proof holds ``scan_en`` at 0 and leaves the scan outputs out of both designs. It does not
cover the scan paths, nor glitches on clocks and resets. The job and the tool's own lines are in
``tools/README.rst``.
