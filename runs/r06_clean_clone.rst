Run r06: sign-off from a clean checkout
=======================================

A fresh clone of commit 9cf9629, with the longer overrun test in the bench,
was built and judged by ``make signoff`` with a bare environment (no HOME,
only PATH). It rebuilt everything from the RTL: synthesis, the scan netlist,
both layouts, the hand-off views, the own checks, the sign-off command on
each revision and the pin comparison. It took 29 minutes on eight cores::

    PASS  gatesim      22 of 22 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 667 s
    SIGNOFF PASS fleurance-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    base: 8 passed, 0 failed
    SIGNOFF PASS fleurance-shrink: 30 passed; not applicable: frozen, rebuilt, levels, faults
    shrink: 8 passed, 0 failed
    pin_compare: PASS

The layouts came out the same as in run r05, so every recorded figure of
runs/signoff.csv held and the record check passed. The mutant check now
catches 30 of 30 mutants over all modules and 20 of 20 in control logic:
the overrun counter's bit 13, which survived run r05, fails the errors run.
