Own checks on bad inputs
========================

Both checks of the placed design were run once on inputs spoiled on purpose, to see them fail.

For ``scripts/check_floorplan.tcl``, a copy of the placed database of RTL state 329785b7 had
one transmit history macro turned to R0, which puts its pins on the west side and moves it over
its channel, and one cell's VDD pin taken off its net. The check failed with 18 findings,
among them:

::

    FAIL: u_tx_capture.g_history\[0\].u_history.u_macro has its pins on the west, not the east
    FAIL: channel of 3.64 um between u_tx_capture.g_history\[0\].u_history.u_macro and u_tx_capture.g_history\[1\].u_history.u_macro
    FAIL: _088223_ lies in the keep-out of u_tx_capture.g_history\[0\].u_history.u_macro
    FAIL: supply wire on M5 outside the macro grids at 8.880 138.330
    FAIL: _074900_/VDD is not on a POWER net
    FAIL: power grid of VDD: PSM-0069
    FAIL: check_placement: DPL-0033
    check_floorplan: FAIL (18 findings)

For ``scripts/check_constraints.tcl``, a copy of ``pimc_func.sdc`` (``bad_func.sdc``, kept outside
the checkout, whose folder is left out of the line below) left out the test ports and added a
false path from a port that does not exist:

::

    FAIL: the constraint query 'get_ports no_such_port' matches nothing
    Warning: There are 9 input ports missing set_input_delay.
    Warning: There are 8 output ports missing set_output_delay.
    Warning: There are 16 unconstrained endpoints.
    FAIL: check_setup found gaps in bad_func.sdc, listed above
    check_constraints: FAIL

The floorplan check also failed on real faults of the flow during its development: lockup
latches added after the supply nets were joined had their supply pins open, and a scan chain
passed through an inverter (CKINVDC) that the trace did not yet know. The stitch now joins new
cells to the supplies, and the trace follows every buffer and inverter of the kit.
