r16 Release 1.3, sign-off
=========================

The layout of record is run g of r15: the tree of section 11.2, hold
repaired mostly on the routed design at 8 ps, with 10 ps more for the macro
clock pins and 6 ps more for the input registers. ``make g1125-signoff-block
SIGNOFF_FLAGS=--record`` on the code of commit 534ab55 ran every own check
of the routed layout and then the sign-off command, which ended in::

    SIGNOFF PASS binned_demosaic_1125: 28 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults, record

and recorded its figures into runs/signoff.csv (commit 9bb6da1). Every own
check passed, and each rejected its broken input: supplies by region and
the split clamp, chains of 478 to 479, 431 to 432 and 52 flops with the 42
spare flops on none, SLVT 11.35% of 52,969 cells, the clock plan (749 hold
buffers, mean clk arrival 316.4 ps, spread 35.0 ps, macro pins 37.7 ps
ahead to 21.2 ps behind, 312 clock cells all LVT), the spare cells (21
clusters, 756 cells, 1.45%, worst register 43.4 um from a pixel cluster and
43.7 um from a strip one), clock slew, port registers, scan shift of all 21
chains and the isolation simulation of the routed netlist.

The worst setup path is an adder path of the horizontal resampler, +38.0
ps at SS, and the worst hold +6.5 ps at FF, from a line-buffer slot
register into the vertical resampler's raw rows.

Release 1.1 against 1.3
-----------------------

The slacks of sign-off by mode and corner are given below, in ps, with
the count of setup endpoints under 30 and 60 ps (release 1.1 from the clean
build of run r14, release 1.3 from this run; the counts are taken from the
register and port checks of sign-off's timing tables). No endpoint fails in either,
so the total negative slack is 0 throughout.

=====  ======  ===========================  ===========================  ===========================
Mode   Corner  Setup, 1.1 / 1.3             Setup under 30, 60 ps        Hold, 1.1 / 1.3
=====  ======  ===========================  ===========================  ===========================
func   SS      +20.4 / +38.0                38, 323 / 0, 203             +21.6 / +19.5
func   TT      +133.2 / +171.9              0, 0 / 0, 0                  +11.2 / +13.4
func   FF      +189.4 / +221.6              0, 0 / 0, 0                  +6.9 / +6.5
iso    SS      +29.0 / +38.0                10, 283 / 0, 203             +21.6 / +19.5
iso    TT      +203.0 / +212.3              0, 0 / 0, 0                  +11.2 / +13.4
iso    FF      +251.7 / +254.3              0, 0 / 0, 0                  +6.9 / +6.5
shift  SS      +872.4 / +880.7              0, 0 / 0, 0                  +21.6 / +19.5
shift  TT      +878.4 / +884.1              0, 0 / 0, 0                  +11.2 / +13.4
shift  FF      +881.1 / +885.4              0, 0 / 0, 0                  +6.9 / +6.5
=====  ======  ===========================  ===========================  ===========================

Hold endpoints under 30 ps at FF are 10,917 in release 1.1 and 11,155 in
release 1.3, most of them scan inputs. The other figures follow.

===================================  =====================  =====================
Figure                               Release 1.1 (r14)      Release 1.3 (r16)
===================================  =====================  =====================
Power at TT on the workload          49.27 mW               48.78 mW
Clock network                        5.91 mW                5.23 mW
Sequential                           16.01 mW               16.28 mW
Combinational                        12.21 mW               12.14 mW
Macros (1.5 mW each and the view)    15.13 mW               15.13 mW
Leakage                              0.11 mW                0.11 mW
Clock cells (buffers and gates)      444                    312
Insertion delay, clk / axi_clk, SS   351.6 / 325.8 ps       292.5 / 337.6 ps
Mean clk register arrival, SS        379.1 ps               316.4 ps
Clock skew, SS                       32.2 ps                29.0 ps
Clock slew (sign-off's figure)       29.0 ps                47.8 ps
Clock-pin slew at TT, worst sink     30.7 ps                49.0 ps
Hold buffers                         2,217                  749
SLVT share                           10.09%                 11.35%
Placed cells                         53,636                 52,969, 756 spares
Drop, sign-off, worst rail           1.15%                  1.24%
Own drop run, VDD / VDD_PIX / VSS    0.63 / 1.49 / 1.27%    0.73 / 1.66 / 1.47%
Routed wire                          364 mm                 361 mm
===================================  =====================  =====================

The leaves drive more registers and aim at a slower edge, so the sinks'
slew rose from 30 to 49 ps at TT, within the 60 ps limit, and the
sequential power rose by 0.27 mW, while the clock network fell by
0.69 mW. The drop rose on every rail with the spare cells and the denser
band. All power and drop figures rest on the typical-only SRAM model and
are estimates.

Metal-only trial
----------------

``make g1125-spare-trial`` wired ``spare_0_buf_1`` (pixel cluster 0) into
the data input of ``u_pixel.u_line_buffer.in_data[7]`` and
``spare_20_buf_1`` (strip cluster 20) into that of
``u_registers.configuration[213]`` on a copy of the routed database, each
taken off its tie, routed the six changed nets with no violation, and ran
sign-off's frozen check against the release's DEF with base layers,
placement, ports, pins, pin order, outline, logic and clock tree kept::

    PASS  frozen       8 of 8 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

``make g1125-spare-trial-fault`` moved the pixel spare by one site and the
check failed on base_layers and placement, as it must. The trial's timing
after the change was not checked.
