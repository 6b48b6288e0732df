=============================================
Run r06: first full sign-off run (r05 layout)
=============================================

``signoff run signoff/kanjira_doa.toml -j 8 --record`` on the r05 layout of commit 106358c, in the
clean clone that built it, took about 45 minutes. Its logs lay in that clone's build folder and were
not kept, so the figures here were read from its report.json at the time.

Every group passed but four:

- ir: the drop on VSS was 3.02% (21.1 mV at 224.9, 156.1 um) against the limit of 3%; VDD passed.
- slack, gatesim and clocks failed only because signoff/pending held rows (fast-corner hold, the
  gate-level bench from random starts, clock slew at TT) under which nothing failed any more: the
  misses of r04 were gone.
- lock had nothing to compare in that clone, since the locked originals are not beside it; it passes
  in the project's own checkout (run r07).

Diagnosis of the drop. The [power] sources, the bumps through which the SoC feeds the block, were
written for an earlier and smaller outline. On the 257.04 x 172.8 um die they left the east 58 um
without a VSS bump (the last VSS column stood at x = 198.56 um) and the rows sat low (y = 27, 81 and
135 um, 38 um below the north edge). The worst point lies in the uncovered corner.

What it decided. The bump grid was extended over the whole die, six columns a rail and the rows
centred, and each bump is now a pad over its strap (commit f17e08d), and the three stale pending
rows were removed. Run r07 repeats the sign-off on that configuration.
