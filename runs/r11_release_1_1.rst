r11: release 1.1, the register-port ECO on the kit-updated build
================================================================

Release 1.1 fixes the register-port design miss ``reg_reset_commit`` by a functional ECO on the kit-updated build's
routed database (specification, section "Register-port ECO"). The patched copy of the RTL was synthesized with the
frozen script, and ``scripts/eco_cones.py`` compared it with the frozen synthesis register by register, simulating
each register's input cone over every combination of its sources. Two registers changed their next-state logic
(``u_reg_port.host_state[0]`` and ``u_reg_port.req_to_core``) and three are new, with 22 gates in their cones once the
reset buffers that synthesis sized for the whole reset net are left out. ``flow/reset_eco.tcl`` then copied those cones
into the database, in 22 s at 8 threads.

The first try added 45 hold buffers and resized 23 cells all over the die, although no endpoint missed hold. The
router's hold repair pads endpoints that meet the margin but sit close to it for coupling, and that would have
touched untouched logic far from the register port. The stage now repairs setup and hold only where a slack is below
its margin. After the edit the worst slack was +16.6 ps setup and +12.3 ps hold, both above, so no repair ran and no
other cell changed.

``make signoff`` then ran on a clean checkout of 24d7585 with build/ empty, at 8 threads, in 82 min. It rebuilt the
three builds to GDS with their views, signed off the three levels with ``--record`` and ran the project's own checks,
all of which passed. ``make release`` then ran the release bars on the three levels in 46 min. The figures of the
frozen and kit-updated builds came out as in r10, and runs/signoff.csv gained only the rows of the new level::

  SIGNOFF PASS isic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS isic_reset_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release bars (``make release``), the last checks of the new level and the three verdicts::

  PASS  frozen       10 of 10 items passed, 264 s
  PASS  mutants      2 of 2 items passed, 327 s
  PASS  gatesim      24 of 24 items passed, 719 s
  PASS  rtl          7 of 7 items passed, 942 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS isic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS isic_reset_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Cells
-----

Removed, because the old next-state logic left them without a load (positions of the lower-left corner, um):

====================  =====================  ========  ========
Cell                  Master                 x         y
====================  =====================  ========  ========
``_077722_``          AND3x1_ASAP7_75t_R     219.564   145.260
``_077895_``          AOI21x1_ASAP7_75t_R    219.888   146.610
``_077982_``          OA211x2_ASAP7_75t_R    220.266   145.800
``_077983_``          AO32x1_ASAP7_75t_R     220.428   145.530
====================  =====================  ========  ========

Added, the three flops as scan flops and the gates with the prefix ``reg_port_eco``:

=========================================  =====================  ========  ========
Cell                                       Master                 x         y
=========================================  =====================  ========  ========
``u_reg_port.core_busy$_DFFE_PP_``         SDFHx1_ASAP7_75t_R     220.968   135.810
``u_reg_port.u_busy_sync.stage1$_DFF_P_``  SDFHx1_ASAP7_75t_R     220.644   137.700
``u_reg_port.u_busy_sync.stage2$_DFF_P_``  SDFHx1_ASAP7_75t_R     218.268   137.160
``reg_port_eco_061374``                    INVx1_ASAP7_75t_L      220.644   136.620
``reg_port_eco_061434``                    INVx1_ASAP7_75t_SL     220.806   137.160
``reg_port_eco_061442``                    INVx1_ASAP7_75t_R      220.482   135.810
``reg_port_eco_061449``                    INVx1_ASAP7_75t_R      221.184   137.430
``reg_port_eco_061452``                    INVx1_ASAP7_75t_R      220.482   137.160
``reg_port_eco_061453``                    INVx1_ASAP7_75t_R      220.320   135.810
``reg_port_eco_062615``                    AND4x1_ASAP7_75t_L     219.618   137.160
``reg_port_eco_062616``                    NOR2x1_ASAP7_75t_L     221.670   136.620
``reg_port_eco_062918``                    AOI21x1_ASAP7_75t_R    220.212   136.620
``reg_port_eco_062923``                    AO32x1_ASAP7_75t_R     219.996   136.080
``reg_port_eco_063201``                    INVx1_ASAP7_75t_L      221.508   136.620
``reg_port_eco_063229``                    INVx1_ASAP7_75t_R      219.726   136.890
``reg_port_eco_063802``                    AND2x2_ASAP7_75t_R     221.400   136.080
``reg_port_eco_064233``                    INVx1_ASAP7_75t_L      220.644   135.810
``reg_port_eco_070209``                    INVx1_ASAP7_75t_R      221.238   136.080
``reg_port_eco_073876``                    INVx1_ASAP7_75t_R      220.806   135.810
``reg_port_eco_075013``                    INVx1_ASAP7_75t_R      220.320   137.160
``reg_port_eco_075120``                    OR3x1_ASAP7_75t_R      219.996   137.160
``reg_port_eco_076084``                    AO32x1_ASAP7_75t_R     221.238   136.350
``reg_port_eco_076571``                    AO32x1_ASAP7_75t_L     220.428   136.080
``reg_port_eco_076572``                    INVx1_ASAP7_75t_L      220.158   135.810
``reg_port_eco_088775``                    AO33x2_ASAP7_75t_R     220.806   136.620
=========================================  =====================  ========  ========

The flops take the clock leaves of the nearest register-port flop on their clock (``clknet_leaf_410_clk`` and
``clknet_leaf_2_reg_clk``) and that flop's scan-enable net (``scan_en_0_259``, ``scan_en_register_2``).
``core_busy`` follows ``u_reg_port.core_state[0]`` in chain 3, which grows to 1,591 flops, and the synchronizer
follows ``u_reg_port.u_ack_sync.stage1`` in chain 7, first stage ahead, which grows to 85. Placed cells go from
64,266 to 64,287, and the cell area from 9,888.5 to 9,890.7 um2.

Routing
-------

25 nets are new (all named ``reg_port_eco_*``) and 26 lost their wires and were routed again, because a terminal
changed: 22 nets of the register port's logic (``_010555_``, ``_010556_``, ``_010571_``, ``_010572_``, ``_010723_``,
``_010726_``, ``_010758_``, ``_010760_``, ``_011146_``, ``_011162_``, ``_011163_``, ``_011197_``, ``_011200_``,
``_011212_``, ``_017073_``, ``_017074_``, ``_017393_``, ``_021797_``, ``_021802_``, ``_021805_``, ``_030883_`` and
``_030884_``), the two clock leaves and the two scan-enable nets. Detailed routing left no violation and
check_antennas none. Sign-off's frozen check counts 57 rerouted nets, because it also counts nets whose wires the
router moved.

Timing
------

From the ECO stage, extracted with the updated kit's rules (ps)::

  step     corner  setup_wns  setup_tns   hold_wns
  start    slow         16.6        0.0       34.2
  start    fast        288.4        0.0       12.3
  repaired slow         16.6        0.0       34.2
  repaired fast        288.4        0.0       12.3
  slew start    slow   worst slack 86.5 at rebuffer5866/Y
  slew start    fast   worst slack 170.8 at _088110_/B3
  slew repaired slow   worst slack 86.5 at rebuffer5866/Y
  slew repaired fast   worst slack 170.8 at _088110_/B3

The paths into the new logic are far from critical: at the slow corner setup has 895.9 ps of slack into
``core_busy`` and 1,078.1 ps across the new crossing into the synchronizer's first stage (bound 1,250 ps), and hold
99.7 ps. At the fast corner hold has 41.4 ps into ``core_busy`` and 37.1 ps between the synchronizer stages.

Sign-off, before and after, each at the updated kit:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-updated build
     - Release 1.1
   * - Setup slack, SS / TT / FF
     - +24.0 / +244.9 / +318.2 ps
     - +24.0 / +244.8 / +318.2 ps
   * - Hold slack, SS / TT / FF
     - +33.4 / +20.7 / +12.4 ps
     - +33.4 / +20.9 / +12.5 ps
   * - Clock-pin slew at TT, worst
     - 30.7 ps
     - 30.7 ps
   * - Placed cells
     - 64,266
     - 64,287
   * - Wire capacitance, SS
     - 108.28 pF
     - 108.32 pF
   * - Power on the workload, TT
     - 81.25 mW
     - 81.25 mW

Checks
------

The project's own checks of the new build all passed: the floorplan check on the final DEF (13 passed, among them
the chains, 8 of 1,590 to 1,591 and 85 flops, and the scan enable, fanout at most 26), the scan shift through every
chain of the final netlist (10 passed), the four-state run on the final netlist, the banned-cell check on the
synthesis, the final netlist and the DEF (0 of 54,804, 64,305 and 193,591 instances), the equivalence of the patched
synthesis with the patched RTL, and the equivalence of the final netlist with the patched RTL (EQUIVALENT, 5.5 min at
8 threads). The last was seen to fail on a bad input: the kit-updated build's netlist against the patched RTL gave
NOT-EQUIVALENT. The four-state run leaves ``scan_out`` out on a netlist, where it is data, and with it in it fails.

Not checked: the DRC windows that sign-off did not draw (it judged 109 of 544), and the new logic by any mutant of
sign-off's draws, since none landed there. The hand-made mutants of the test plan stand in for those.
