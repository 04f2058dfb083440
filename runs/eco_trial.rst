Run eco_trial: one ECO round on a routed database, then sign-off
================================================================

The first attempt of run release_1_0 stopped in the ECO's diode rounds
(runs/release_1_0.rst, section 1). Its routed database (flow of commit
316d787) was copied into a scratch clone, and the ECO of commit e782206, whose
diode rounds legalize after every repair, was run on it: ``openroad
flow/eco.tcl`` with 8 threads, then ``flow/finish.tcl`` with 4, then
``signoff run signoff/derby_dmap.toml -j 6`` on the result. It was a trial of
the ECO and of sign-off on the new flow, not a ``make signoff``: the own
checks were not run, and the figures below are not in runs/signoff.csv.

1 ECO, one round
----------------

The ECO passed its diode rounds this time (32 diodes, all legalized, no
router marker and no antenna net). Its own figures, from its extraction with
the kit's cells before the repair and from the estimate after it:

======================  =========  =========  =========  =====  ===========  ======
When                    Setup ns   Hold slow  Hold fast  Slew   Capacitance  Fanout
======================  =========  =========  =========  =====  ===========  ======
Before repair           -0.398     +0.131     +0.030     178    5            10
After repair, estimate  +0.064     +0.131     +0.081     71     4            1
======================  =========  =========  =========  =====  ===========  ======

58 drivers were buffered and 238 nets rerouted. The fanout column counted
antenna diodes; sign-off does not.

2 Sign-off on the result
------------------------

``SIGNOFF FAIL``: 26 groups passed, and slack, clocks, electrical and record
failed. DRC, LVS, antenna, IR drop, routing, equivalence, gate-level
simulation, coverage and mutants all passed. The failures:

- electrical: 17 pins over their transition limit at slow, worst
  ``u_reg_file._1075_/B2`` and the diode ``ANTENNA_49/A`` at 1.549 ns
  (1.2 ns allowed), a net that gained its diode in the ECO's own antenna
  rounds after the slew repair; five octave SRAM 4 data pins at up to
  0.69 ns against the macro's own 0.6 ns; and one capacitance miss,
  ``u_octave.u_octave_sram_4.u_macro/A_DOUT[17]`` at 70.18 fF (64 allowed).
- slack: hold at fast -0.0106 ns on one endpoint,
  ``u_tie.sample_client[2]`` to ``u_octave.in_client[2]``; setup met
  (+0.231 ns at slow), so the pending setup row was stale.
- clocks: port skew 0.555 ns at ``u_octave.op_clear[5]`` (0.5 allowed), and
  clock slew at typical 372 ps at ``u_octave.op_host[0]/CLK`` (150 allowed),
  a register that the tree builder had hung on an upper net, 325 um from its
  buffer.
- record: without ``--record`` the figures are compared with those recorded
  for signoff_fifth, and cell area (1,175,700 against 1,140,500 um2), setup
  slack and wire length (4.41 m against 4.32 m) had moved beyond their
  tolerances.

DRC took 2,426 s of the run's 40 minutes, beside another run's ECO.

3 What it decided
-----------------

- The ECO works in rounds (commit 63f0c73): each round repairs on an
  extraction, reroutes and mends antennas, and the next reads a new
  extraction, up to three. A driver whose net has any pin over its own
  limit is buffered at its output pin, so macro inputs with their 0.6 ns
  limit are caught; fanout is counted with diodes aside, as sign-off counts
  it.
- A register clocked from an upper clock net with over 0.2 ns of slew at
  slow gets a leaf buffer, and a net that a round buffered and that is still
  over a limit gets a stronger buffer (commit feb3685).

The flow's final report on this layout read setup +0.23 ns and hold -0.01 ns,
the same as sign-off, and printed ``Found 236 unannotated drivers``; those
drivers were not traced.
