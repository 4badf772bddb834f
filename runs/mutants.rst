Mutant check
============

The mutant check of the sign-off command failed with no mutant inserted: the RTL as the check
reads it gave a different ``BEST_SCORE`` in the ``interrupts`` run, and different cancelled
outputs after the fourth or fifth update in nine other runs, while the RTL and both netlists
passed every run.

Cause
-----

The check reads the RTL with Yosys (``read_slang``, ``proc``, ``opt``, ``pmuxtree``,
``bwmuxmap``), writes it back as Verilog and builds the testbench on that in Verilator. A write to
a field at a variable index, such as ``launch_raddr[6*entry_macro +: 6] = entry_word``, comes out
of that path as a read of a wider vector at a negative variable offset::

    assign _0279_ = - $signed({ 28'h0000000, _0278_[4:1], 1'h0 });
    assign _0281_ = _1164_[$signed(_0279_) +: 24];

Verilator 5.046 evaluates such a select wrongly. A nine-line module shows it: with
``value = 48'h0123456789ab`` and an offset of -48, ``value[offset +: 96]`` gives
``96'h000000000000000001234567`` in Verilator, where Icarus Verilog gives the value in the upper
half and unknown bits below. Six such selects were found in ``pimc_rls.v``, ``pimc_dp_covq.v`` and
``pimc_select.v`` by listing every select whose offset is a negated signal in the written Verilog.

Fix
---

Each of these writes was recoded as a loop over the constant field positions with a comparison
of the index (``doc/verification.rst``). The written Verilog then held no negative-offset select,
and the unmutated RTL passed every run on the mutant build. The same read also took the input
variables of the RTL's static functions, called from clocked blocks, as registers with several
drivers, so the check could not try its proofs on the survivors. Declaring the functions
automatic removed the conflicting drivers.

=============================================== ============ ============= ==============
RTL                                             Unmutated    All (26/30)   Control (14/20)
=============================================== ============ ============= ==============
before the recoding                             fails        not judged    not judged
recoded (run ``mut1``)                          passes       26 of 30      14 of 20
functions automatic (run ``mut2``)              passes       27 of 30      14 of 20
tests for four survivors (final testbench)      passes       28 of 30      17 of 20
=============================================== ============ ============= ==============

Before the functions were declared automatic, the proof step of the check crashed in
``yosys-abc`` (an assertion in ``Abc_ObjAddFanin``) and skipped the survivors. After it, the proofs
ran, and one survivor of run ``mut2`` was proved to change no output and was replaced. The five
survivors of the final testbench and the reasons they have no test are listed in
``doc/verification.rst``.
