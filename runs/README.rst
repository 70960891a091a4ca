Runs
====

Each run that decided something has a short record in this folder. The
table below lists them with the stage each reached. Slacks are at SS in the
func mode, in ps. A dash marks a figure the stage does not give.

=====  =======================  =========  ========  =======  ========  ====  ===========
Run    Stage                    WNS        TNS       Hold     Overflow  DRC   Cell area
=====  =======================  =========  ========  =======  ========  ====  ===========
r01    Synthesis                -112 [1]_  -5,088    -        -         -     40,208 um2
r02    Detailed placement       -528       -18,164   +14      0 [2]_    -     not recorded
=====  =======================  =========  ========  =======  ========  ====  ===========

.. [1] Ideal clocks and wire load by fan-out, before repair.
.. [2] Trial global route of the placed design.
