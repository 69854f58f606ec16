.. ===========================================================================
.. bank-size.rst : choice of WAIT_ENTRIES from trial synthesis
.. ===========================================================================

==========================================
Bank slice size, runs size-1 and size-2
==========================================

The first synthesis of every level was counted against the estimates. The
counts are the synthesized netlists' cells, register files included, with
the partitions left out of the top.

===========  ==========  ==========  =========
Level        Estimate    First       Change
===========  ==========  ==========  =========
femc_bank    67,000      68,726      +2.6%
femc_port    35,000      42,601      +21.7%
femc (own)   20,000      7,656       -61.7%
===========  ==========  ==========  =========

The bank slice was then synthesized with ``WAIT_ENTRIES`` set across its
range. The wait table alone grows by about 255 cells an entry (8,796 cells
at 32 entries, 33,279 at 128), and synthesis moves the total by a few
hundred cells from one value to the next.

==============  ======  =========  =============================
WAIT_ENTRIES    Cells   Flops      Synthesis estimate of slack
==============  ======  =========  =============================
32              45,091  15,060     -2 ps
119             67,028  20,553     -184 ps
120             66,798  20,616     -244 ps
121             67,742  20,679     -177 ps
122             67,713  20,742     -97 ps
128             68,726  21,120     -153 ps
144             73,210  22,132     -251 ps
==============  ======  =========  =============================

``WAIT_ENTRIES`` = 119 comes nearest 67,000 cells (67,028) and was chosen;
every level stays well under the 110,000 cells that the sign-off command
holds. The RTL default must be set to 119 for the layout to match it; until
then the flow's runs pass it as ``femc_bank_PARAMS=WAIT_ENTRIES=119``.

The slack column is synthesis's own estimate of the layout. Above 32
entries its worst path is the wait table's replay picker
(``u_wait_table.s3_hit`` to ``u_wait_table.pick_entry``), which grows with
the entry count.
