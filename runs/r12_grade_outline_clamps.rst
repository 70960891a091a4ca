r12 Grade 1250, releases' outline and kept clamps
=================================================

Run r11 left two faults in the packed layout of the grade: a die 0.4 um
larger each way than the releases' outline, and a clamp that repair had
rebuilt behind an always-on gate reading the pixel domain. Both are fixed in
the grade's settings (commit a554317):

- ``FLOORPLAN_CORE_ROWS = 839`` gives the floorplan the releases' core
  height instead of the one from the grade's synthesized area. The die is
  347.895 x 231.930 um again, and with it the pins, macros, grid and bumps.
- ``KEEP_CLAMPS = 1`` marks the always-on cells that read a net driven from
  the pixel domain dont_touch around each repair (after the tree, on the
  global routes and on the routed design) and releases them after it.
  The first attempt kept them only around the repair after the tree, and
  the isolation simulation failed again (``net8444``): the split happens in
  the repair that the flow runs on the global routes, which the hook
  before global routing now covers. With it, the AND3 clamp ``_6182_``
  stayed whole, and 64 cells were kept at each repair.

Every own check of the routed layout then passed: isolation of the routed
netlist (no always-on signal unknown, 352 pixels equal to the model), scan
shift of all 21 chains, supplies by region, SLVT 17.67% of 54,516 cells.
The sign-off run failed one item::

    FAIL  slack        62 of 63 items passed
    pwr_iso_en (in)                          0.7738
    hold10398/Y (HB1xp67)                    0.8244
    _6182_/Y (AND3x2)                        0.9219
    rebuffer7189/Y (BUFx12f), fanout 35      0.9744
    u_output.pix_out_data[10]/D              1.0184   required 1.0177   slack -0.0006

With the clamp whole, repair could no longer move the isolation enable to
the last gate, and the path lost 30 ps. The flow's own final timing had the
worst setup at +10.4 ps, so sign-off read this path 11 ps worse than the
flow, because it counts the input delay from its reference register
(``u_shadow.configuration_out[532]``, 325 ps at SS, late) and captures at
the output register's early arrival (275 ps). The run was stopped after its
power check, once the cause was clear; its gate-level simulation items were
cut off by that stop and say nothing.

The grade's own drop run gave VDD 0.77%, VDD_PIX 1.77% and VSS 1.48% at
1.67 mW a macro (estimates). Run r13 gives repair a margin.
