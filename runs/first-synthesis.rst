First synthesis and die size
============================

The first synthesis of the complete RTL (all units present, RTL state 239728f9) fixed the die.
At ``LANES = 2`` it gave 82,731 cells, 14,538 of them registers, 49 clock gates, and 11,500.2 um2
of standard cells; the ten macros add 3,490.5 um2 of outline. At 46% the core needs 32,588 um2.
With the 1.2:1 die and a 1.080 um inset, the core rounds to 3,668 sites by 610 rows, 198.072 by
164.700 um, and the die to 200.232 by 166.860 um. The starting utilization is 45.95%.

The RTL has changed since. The same settings give these counts (state 329785b7 is the one that
was laid out through global route):

=========== ============ =========== ========= ============ ===============================
RTL state   LANES        Cells       Registers Cell area    Estimate at 889 ps
=========== ============ =========== ========= ============ ===============================
239728f9    2            82,731      14,538    11,500 um2   met by 2 ps
239728f9    3            110,642     16,618    15,055 um2   missed by 59 ps
329785b7    2            71,232      15,146    10,506 um2   met by 1 ps
329785b7    3            92,662      17,762    13,479 um2   missed by 38 ps
=========== ============ =========== ========= ============ ===============================

The plan estimated 50,000 cells. Synthesis keeps every register of the RTL under its name, which
costs some area, and counts inverters and buffers as cells. Three lanes would start at 52% in this
die, 6 points over the target, so a choice of three lanes needs a new outline of about
36,900 um2 of core.
