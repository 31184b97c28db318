Release 1.0
===========

``make release PNR_THREADS=8`` ran on a fresh clone of commit ``684d475`` with an empty build folder. It rebuilt the
block from the RTL to GDS, wrote the hand-off views, ran ``signoff run signoff/bfe.toml --release`` once, and then
``make check-own``, ``check-liberty``, ``check-abstract``, their fault targets, and ``make handoff`` for the IR
report. Every step passed, in 27 minutes. The flow's figures equal those of the clean-checkout run of
``make signoff`` on ``4f828ee`` (``closure.rst``): the commits between them changed no input of the flow, and the
sign-off configuration gained only the ``[[retimed]]`` entry.

Sign-off
--------

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  slack        36 of 36 items passed, 432 s
    PASS  lvs          7 of 7 items passed, 439 s
    PASS  gatesim      24 of 24 items passed, 922 s
    PASS  rtl          7 of 7 items passed, 998 s
    PASS  drc          3 of 3 items passed, 1001 s
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  ir           2 of 2 items passed, 1254 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... setup_slack_ns=0.048415 hold_slack_ns=0.012619 ... images_per_s=27.126
    SIGNOFF PASS bfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check is not applicable in a clone outside the project's workspace, where the locked limits are not
present; the project's copy of the limits is the locked one (``signoff lock`` passes in the workspace).

Checks after the sign-off
-------------------------

::

    SCAN PASS: 16 chains
    RESET-X PASS
    slvt: build/flow/6_final.v: pass, 11.7% SLVT
    ir: VDD       1.313    1.642  pass
    ir: VSS       1.412    1.765  pass
    own checks passed
    LIBERTY PASS: all 16 rows within 3 ps
    Abstract: PASS, 219 items compared (1 name, 1 size, 203 pins, 8 bands, 6 closed layers), 0 mismatches
    Abstract: FAIL, 220 items compared (1 name, 1 size, 204 pins, 8 bands, 6 closed layers), 4 mismatches in 4 items
    release: sign-off, own checks, view checks and IR report passed

The failing abstract line and the failing timing-model lines in the log belong to the fault targets, which pass
only when the check fails on the damaged view. The timing-model comparison is the table in doc/integration.rst, and
``handoff/ir_drop.txt`` is the IR report that this run wrote.
