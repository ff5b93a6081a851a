.. ---------------------------------------------------------------------------
.. narrow_pass.rst : the levels on the narrow-mode RTL
.. ---------------------------------------------------------------------------

===========================================
Run record: the levels on the narrow-mode RTL
===========================================

The lane multiplier's narrow mode (commit ``9e4cf9e``, README section RTL
freeze) changes the lane's RTL, so the lane and the top are laid out
again. The packer's RTL is unchanged.

1. First routed lane
====================

The lane was taken from its sources to GDS on the narrow-mode RTL at
8 threads, with a slew margin of 30% in the electrical repairs (run
``narrow_route`` in ``runs.csv``). The machine that held its build folder
was replaced before the run was recorded in full, so only the figures
below, read from its reports at the time, remain; they cannot be read
again.

=========================  ==========================================
Figure                     Narrow-mode lane, first route
=========================  ==========================================
Cells, synthesized         55,421
Setup WNS at SS, placed    -4.6 ps
Setup WNS at SS, tree      -6.8 ps
Setup WNS at SS, global    -37.4 ps
Cells, routed              64,902
Utilization, routed        52.3%
SLVT share                 14.1%
Spare area                 2.15%
Setup WNS at SS, final     -12.6 ps
Hold WNS at FF, final      -2.7 ps
Insertion at SS            215.5 to 257.9 ps (42.4 ps apart)
Insertion at FF            138 to 170 ps (31.6 ps apart)
Detailed route             4 iterations to 0 violations, 69 minutes
=========================  ==========================================

The targets, floorplan and scan shift checks passed on it. A sign-off run
of three checks (``signoff run --only slack,electrical,ir``) gave:

* slack: setup -12.6 ps at SS over 47 endpoints, from the parse rounding's
  increment register (``u_core.u_parse_round.u_lower.rounded_increment_reg``)
  into ``lower_bits[19]``; hold -2.7 ps at FF at 2 endpoints, from
  ``tw_index[4]_reg`` into a table SRAM's ``addr_in[4]``;
* electrical: slew over 320 ps at 25, 24 and 33 pins, the worst 347 ps at
  FF, all on the loads of one 106-pin net driven by a placement buffer
  (``place13055``, ``BUFx10``);
* IR drop: passes at 0.42% of VDD.

The slew misses had the same cause as in the second pass of the frozen
RTL (``partition_route.rst``, section 8): the repairs judge a net on its
estimated or globally routed wires, and a net of over a hundred loads
whose wires come out longer breaks the limit. The flow now sets a fanout
limit of 32 of its own (``MAX_FANOUT``, not in the sign-off SDC) before
each electrical repair, so that such a net is split into a tree.
