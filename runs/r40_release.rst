=====================================
Run r40: release 1.5, release bars
=====================================

Two clean clones of commit 48911f6, which holds the record of run r39 in runs/signoff.csv, each beside
the locked limits with an empty build folder, run ``make signoff THREADS=8 SIGNOFF_THREADS=6
SIGNOFF_FLAGS=--release`` side by side, one with ``GRADES=kanjira_doa`` and one with
``GRADES=kanjira_doa_1100``. They were started at 02:48 UTC. At the time of this commit they had not
ended, so release 1.5 is signed off by run r39 with --record alone, and the release bars are not yet
shown to pass.
