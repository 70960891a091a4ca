r05 First whole sign-off
========================

The sign-off command was run twice in full on the routed layout of r04
(``build/final``, RTL of commit 164593e, grid of commit 0659b5d), in all three
modes at SS, TT and FF.

First run
---------

The first run (started at commit a59e92d) passed every check but two:

::

    FAIL  structure    4 of 6 items passed
        fail constant_output: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
        fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[29] and 2 more
    ERROR record       runs/signoff.csv has no row for binned_demosaic

The register bank answers every transfer with OKAY, and the registers are
whole words with no field in write data bits 31 to 29, so these ports are
listed under ``[[allow]]`` with that reason. In the same run the drop was fed
over the supplies' M9 pin shapes, which the plan does not allow, so the bump
feed points of each rail were added to the configuration.

Second run
----------

The second run (started at commit 89782e2, with ``--record``) has the figures
below, which the README quotes. It ended in SIGNOFF PASS.

=====================================  ============================
Figure                                 Value
=====================================  ============================
Setup slack, func SS / TT / FF         +51.7 / +186.1 / +216.1 ps
Hold slack, func SS / TT / FF          +17.3 / +11.2 / +5.7 ps
Setup slack, shift SS                  +875 ps
Clock latency, skew, port skew         338 ps, 35.6 ps, 23.5 ps
Clock-pin slew at TT                   33.4 ps
Power on the workload at TT            54.4 mW, of which macros 15.2
Drop VDD / VDD_PIX / VSS (bumps)       0.36% / 0.87% / 0.94%
Router violations, DRC markers         0, 0
Placed cells, utilization              57,404, 55.3%
Coverage, lines / branches             100% / 99.7%
=====================================  ============================

The power and drop figures rest on the typical-only macro view, with
1.5 mW counted for each macro, and are estimates. The DRC deck ran on a
sample of 168 of the die's 840 windows, as the command does at this size.

Mutants
-------

The mutant check passes its bars (26 of 30, and 18 of 20 in control logic,
in the second run). A new check of kernel byte lanes under partial strobes
in the ``axi`` run caught the survivor in the kernel write enable. Six remain:

* a write enable stuck on in a line memory, whose extra writes only repeat
  the word just written;
* a clear of the busy drain counter that is already zero whenever it acts;
* a clock gate held on, which changes power only;
* a stale read-tail flag after a reset, which no later read uses;
* a row select taken two cycles later, from inputs that do not change then;
* the restart term of the over-long-line detector. A frame after a line one
  pixel short was added to the ``errors`` run for it and catches a hand-made
  copy of the mutant, but not the harness's form of it, so it stays listed.

The first five were simulated or reasoned to be invisible at the ports. The
sixth needs a better test.

The second run ended in SIGNOFF PASS and wrote runs/signoff.csv.
