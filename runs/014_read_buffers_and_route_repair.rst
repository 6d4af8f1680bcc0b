=================================================================
Run 014: Read Buffers Kept, No Repair of Limits at Global Route
=================================================================

.. sectnum::

Runs
====

Commit 8618abf removed the old drivers of the scan outputs, and the base
outline was placed again. On that placement the routing stage stopped at the
incremental global route, and a full sign-off of the next build (with the
proposed settings) failed on one SRAM read pin. Both were traced and fixed in
scratch builds, then the base outline was built again.

Results
=======

Global route: the first global route fitted, but electrical repair on the
global routes then inserted 697 buffers in 608 nets and turned a met setup
slack into a 1.5 ns miss, which timing repair took back. The added cells
crowded the west strip beside RT, and the incremental route left 419 gcell
edges short of tracks, mostly on met2 and met4 between y = 400 and 700 um.
Without electrical repair at that point the route closed, and the limits held
after detailed routing:

==========================  ===============  ===============
Figure after routing        With repair      Without
==========================  ===============  ===============
Global route                congested, stop  no overflow
WNS func ss (ns)            none             +0.199
Hold func ff (ns)           none             +0.105
Limit violations            none             0
==========================  ===============  ===============

Read pin: sign-off read 30.65 fF on u_phase.u_rt.u_macro/dout1[30] against
its limit of 27.56 fF, where the flow's own extraction read 26.8 fF. Timing
repair at the clock tree had removed 151 of the 224 read buffers that
placement puts beside the SRAM read pins, and this pin drove an inv_6 74 um
away. With the read buffers kept (dont_touch) the largest read-pin load fell
to 21.7 fF, and setup improved as well:

==========================  ===============  ===============
Figure after the ECO        Buffers removed  Buffers kept
==========================  ===============  ===============
WNS func ss (ns)            +0.199           +1.293
Hold func ff (ns)           +0.105           +0.103
Largest read-pin load (fF)  26.8             21.7
Read buffers in the layout  73               224
==========================  ===============  ===============

Changes
=======

- The routing stage repairs timing alone on the global routes.
- The clock tree stage marks every buffer on an SRAM read net dont_touch.
- The ECO stage repairs loads with a margin of 15%, for the gap between the
  two extractions. On this layout that changed nothing beyond the five nets
  that it repaired without a margin.
