Runs
====

Each run that decided something has a short record in this folder. The
table below lists them with the stage each reached. Slacks are at SS in the
func mode, in ps, and cell areas leave out the macros. A dash marks a figure the stage does not give.

===  =========================  ==========  =======  =====  ========  ===  ============
Run  Stage                      WNS         TNS      Hold   Overflow  DRC  Cell area
===  =========================  ==========  =======  =====  ========  ===  ============
r01  Synthesis                  -112 [1]_   -5,088   -      -         -    6,670 um2
r02  Detailed placement         -528        -18,164  +14    0 [2]_    -    not recorded
r03  Controller synthesis       -2.6 [1]_   -4.6     -      -         -    not recorded
r04  Final (flow extraction)    +46         0        +17.5  0         0    8,668 um2
r05  Sign-off, SIGNOFF PASS     +51.7       0        +17.3  0         0    8,668 um2
r06  Sign-off, SIGNOFF PASS     +29.0       0        +21.6  0         0    8,165 um2
r07  Release 1.0, clean         +29.0       0        +21.6  0         0    8,165 um2
r08  ECO, SIGNOFF PASS          +20.4       0        +21.6  0         0    8,191 um2
r09  Release 1.1, clean         +20.4       0        +21.6  0         0    8,191 um2
r10  Grade 1250, sign-off       +22.5       0        +19.5  0         0    8,528 um2
r11  Grade 1250, timing         +29.2       0        +19.6  0         -    not recorded
r12  Grade 1250, sign-off       -0.6        -0.6     +18.7  0         -    not recorded
r13  Grade 1250, SIGNOFF PASS   +32.5       0        +20.1  0         0    8,487 um2
r14  Release 1.2, clean         +32.5       0        +20.1  0         0    8,487 um2
r15  Release 1.3, trials        +38.0 [3]_  0        +19.5  0         -    not recorded
r16  Release 1.3, SIGNOFF PASS  +38.0       0        +19.5  0         0    8,144 um2
r17  Release 1.3, clean         +38.0       0        +19.5  0         0    8,144 um2
r18  Checks and hand-off        -           -        -      -         -    -
r19  Five-tap, SIGNOFF PASS     +46.7       0        +19.2  0         0    9,134 um2
r20  Clean rebuild              -           -        -      -         -    -
r21  Five-tap, SIGNOFF PASS     +44.6       0        +15.1  0         0    9,232 um2
r22  Five-tap, release bars     +44.6       0        +15.1  0         0    9,232 um2
r23  Release 2.0, clean         +44.6       0        +15.1  0         0    9,232 um2
r24  Hand-off review items      -           -        -      -         -    -
r25  Release 1.4, SIGNOFF PASS  +38.0       0        +19.5  0         0    8,144 um2
r26  Release 1.4, clean         +38.0       0        +19.5  0         0    8,144 um2
r27  Release 1.5, SIGNOFF PASS  +44.0       0        +19.0  0         0    8,177 um2
r27  Release 2.1, sign-off      +44.0       0        +17.1  0         0    9,197 um2
r28  Release 1.5, clean         +44.0       0        +19.0  0         0    8,177 um2
r28  Release 2.1, clean         +44.0       0        +17.1  0         0    9,197 um2
===  =========================  ==========  =======  =====  ========  ===  ============

.. [1] Ideal clocks and wire load by fan-out, before repair.
.. [2] Trial global route of the placed design.
.. [3] Run g, the layout of record. Sign-off timed runs a, b, f, g and h at
   +38.0 to +56.4 ps.
