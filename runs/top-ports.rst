.. ===========================================================================
.. top-ports.rst : partition pin buffers, straight joins and DRAM budgets
.. ===========================================================================

===========================================================
Pin buffers and straight joins, top-route-4 and top-route-5
===========================================================

The whole sign-off run of the top at RTL freeze (top-route-3) failed its
electrical check on slew at 158 to 204 partition pins per corner, worst
0.84 ns at ``u_port/net_rsp0_flit[65]`` against 0.32 ns, and on 1,783
ports that meet logic with no buffer. Its slack check passed.

1 Cause
=======

The die ports and the partition pins face each other across the 2.16 um
margin, and the top's own wire on such a join is one M4 segment::

    - net_rsp0_flit[65] ( PIN net_rsp0_flit[65] ) ( u_port net_rsp0_flit[65] )
      + ROUTED M4 ( 12 75852 ) ( 2172 * ) ;

The load came from inside the port unit. Its output buffer ``output1800``
had followed its logic to y = 240 um while the pin lies at y = 73.7 um, so
the pin's own net ran 166 um, and the timing view gave the pin 46.7 fF of
capacitance and a rise transition of 603 ps at its smallest load::

    pin("net_rsp0_flit[65]") {
      direction : output;
      capacitance : 46.7144;
      ...
        rise_transition(template_2724) {
     values("603.01,1726.92");

A second source was the top's routing repair. It freed the straight joins
for detailed routing and then repaired them: 158 endpoints missed hold by
up to 10.2 ps (``dram_rd1_addr[2]``), and 1,251 hold buffers went into the
channels, up to 60 um from their pins (``dram_rd0_addr[0]`` ran from its
pin at y = 33.6 um to a buffer at y = 90.2 um and back).

2 Fix
=====

- Each partition port buffer is legalized beside its pin and locked before
  timing-driven placement (535 in the slice, 2,130 in the port unit, moved
  at most 6 um). The views' pin capacitance fell to at most 1.74 fF.
- The straight joins stay dont_touch through the routing repair. Their
  hold is held inside the partitions: the network, DRAM and scan pins keep
  30 ps of hold in hand (``-min`` of -30 ps). A first try on every pin
  added 10,581 hold buffers to the port unit at the clock tree stage and
  left the slice at -15.5 ps setup, so the margin was kept to the pins
  that the top joins straight to die ports.
- The top buffers its own ports (63), and the scan joins to the inner
  slices (72 nets, up to 376 um) are left to repair.
- The routing stage repairs with SS and FF loaded together, and there the
  port unit's output budgets read 18 ps better than at SS alone. A setup
  ECO at SS alone now follows routing, and the final reports time SS and FF
  in sessions of their own.

3 Results
=========

Sign-off figures of the top come from ``--only slack,electrical`` runs on
each build; the routed figures from the final reports (SPEF read back).

==============================  ==============  ==============  ==============
Figure                          top-route-3     top-route-4     top-route-5
==============================  ==============  ==============  ==============
pins over slew limit (SS)       204             12 (scan)       0
ports without a buffer          1,783           1,920           1,848
sign-off setup, func SS         met             -0.5 ps         -9.2 ps
sign-off hold                   met             met             met
routed setup at SS (top)        -3.0 ps         -14.0 ps        -5.6 ps
flat setup, func SS             -17.2 ps        not run         -8.0 ps
flat hold, SS and FF            -2.0, -2.7 ps   not run         +17.8, +5.1 ps
==============================  ==============  ==============  ==============

The 1,848 ports of top-route-5 are the straight joins. Each meets a buffer
of its partition within 10 um of the pin (``make check-routed``), which
the sign-off command does not see through a partition's timing view; the
item is listed as a tool row.

4 Still failing
===============

The top misses setup on DRAM return inputs into the slices. Between
top-route-4 and top-route-5 the slices' DRAM budget went from 440 to 460 ps
(bank-route-5), yet the miss at sign-off grew from -0.5 to -9.2 ps, since
the top's tree moved its own registers, from whose mean arrival the port
budgets count, from 713 to 752 ps at SS while the slices' pins moved by
about 20 ps. A buffer ahead of each slice's clock pin was tried on
top-route-4: the inputs passed and the slices' DRAM outputs then missed by
12 ps, so it was taken out. The flat run meets the same input paths
(+13.3 ps); its one miss is ``net_rsp0_flit[1]`` out of the port unit
(-8.0 ps).

The slices' DRAM return data registers (``in_ret_data``) stand 40 to 215 um
from their pins (median 210 um, bank-route-5), against the plan's rule
that every port is registered close to its pin: the placer pulls them
toward the store-data buffer and the response logic that they feed, and
the flow keeps no register at its pin. Those 170 ps of wire and buffers
between pin and register are what the DRAM input budget has to carry.
