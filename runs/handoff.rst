Engine hand-off views
=====================

``make handoff`` wrote the engine's views into one folder from the final top
after its ECO (``rila_pli.final.odb``, ``.final.spef``, ``.final.v`` and
``rila_pli.gds``) and from the routed lane (``pli_lane.routed.*``,
``pli_lane.gds`` and its views). The views of the release are those of the
step ``handoff`` of the clean-checkout ``make signoff`` run at commit
74422aa (record "Clean-checkout sign-off"), which built both levels from
the sources first. It took 21 s: four layout sessions (one for each
corner's Liberty, one for the abstract and the four modes' constraints),
the abstract's trim and check, the comparison of the port arcs, and the
copies. The views were first written on copies of the layouts of commit
d5ccb36 (``make handoff`` with ``-o`` for every upstream product), and the
comparison below is from that run; the clean run's comparison passed in the
same way (40 of 40 arcs within 3 ps at each corner).

Files
-----

The folder of the clean run holds about 650 MB (sizes in bytes):

::

     144532338  rila_pli.gds          43394652  pli_lane.gds
        132646  rila_pli.lef             91858  pli_lane.lef
       2064846  rila_pli_slow.lib      1272047  pli_lane_slow.lib
       2110808  rila_pli_typical.lib   1285381  pli_lane_typical.lib
       2071767  rila_pli_fast.lib      1282009  pli_lane_fast.lib
      18063870  rila_pli.v             8546961  pli_lane.v
     115316175  rila_pli_CORNER.spef  33863562  pli_lane_CORNER.spef
        429840  rila_pli.func.sdc       429841  rila_pli.mbist.sdc
        430361  rila_pli.shift.sdc      430363  rila_pli.capture.sdc

The three SPEF files of each level are the same file. ASAP7's extraction
rules hold one density model, so an extraction at SS, TT or FF gives the
same values, and the make rule copies each level's extraction once for each
corner (``handoff: rila_pli parasitics are the same at every corner``). The
top's netlist holds 5,417 scan flops and the lockup latch, and the lane's
4,639 scan flops. Each SDC is its mode as ``write_sdc`` gives it after the
flow's reading, with the clocks propagated and the port budgets counted from
the reference register that the constraints chose. It names
``constraints/rila_pli.sdc``, which gives the reason for each exception.
``func``, read again after the other three modes, came out the same.

The abstract is trimmed from the tool's raw abstract, which blocks every
layer in use and gives the supplies on M1, M2, M8 and M9:

::

    handoff_lef: removed 1 obstructions on M9
    handoff_lef: removed 59 supply shapes on M8
    handoff_lef: supply pin VDD: 54 straps on M9
    handoff_lef: 202 pin shapes on the north edge on M5
    handoff_lef: 107 pin shapes on the west edge on M4
    handoff_lef: PASS pins on north, south, west only, supplies on M9 only, obstructions on M1-M8 only

The implant layers' obstructions (LVTN, LVTP, SLVTN, SLVTP) are removed as
well. Every one of the 833 port bits of the netlist has one pin.
``make handoff-lef-bad`` shows the check failing on a planted abstract
(``tests/cases/handoff/bad.lef``), with each of its ten faults named, and
on a pin shape that it does not read.

Port arcs at SS
---------------

Each corner's session also reports the top's own paths from a few inputs
and to a few outputs of each interface, with the same constraints as the
model (no driving cells, 10 fF on the outputs). ``scripts/handoff_ports.py``
reads the model's arc at a clock and input slew of 0 and the 10 fF load.
For an input, the top's setup figure is the path from the port to the
register, less the capture clock's insertion, plus the register's setup
time, and the hold figure likewise. For an output, it is the arrival at the
port after the clock edge. The "as timed" column applies the constraints'
cell derates to the model's clock-to-output, as a top does that reads the
model under the same constraints.

.. list-table:: Model against the top, SS, ``func`` (``build/h_handoff/out/logs/ports_slow.txt``)
   :header-rows: 1

   * - Port
     - Check
     - Top (ps)
     - Model (ps)
     - Model as timed (ps)
   * - ``qcmd_valid``
     - setup / hold to ``clk``
     - 116.14 / 188.65
     - 116.15 / 188.65
     - same
   * - ``qcmd_ready``
     - clock to output, late / early
     - 741.79 / 616.14
     - 706.52 / 647.93
     - 741.84 / 615.53
   * - ``res_ready``
     - setup / hold to ``clk``
     - 19.92 / 201.19
     - 19.93 / 201.20
     - same
   * - ``res_id[0]``
     - clock to output, late / early
     - 652.52 / 565.77
     - 621.09 / 594.41
     - 652.15 / 564.69
   * - ``fill_data[0]``
     - setup / hold to ``clk``
     - -79.68 / 182.86
     - -79.67 / 182.86
     - same
   * - ``fill_ready``
     - clock to output, late / early
     - 693.00 / 557.35
     - 660.02 / 585.37
     - 693.02 / 556.10
   * - ``breq_ready``
     - setup / hold to ``clk``
     - 122.66 / 170.22
     - 122.67 / 170.22
     - same
   * - ``breq_data[0]``
     - clock to output, late / early
     - 687.26 / 586.76
     - 653.89 / 616.34
     - 686.59 / 585.52
   * - ``ring_in[0]``
     - setup / hold to ``ring_clk``
     - 1229.93 / 95.18
     - 1229.93 / 95.18
     - same
   * - ``ring_out[0]``
     - clock to output, late / early
     - 919.63 / 628.09
     - 875.55 / 660.03
     - 919.33 / 627.03
   * - ``scan_in[1]``
     - setup / hold to ``clk``
     - 51.39 / 66.78
     - 51.40 / 66.78
     - same
   * - ``scan_in[0]``
     - setup / hold to ``ring_clk``
     - bounded by 888.8 / no hold path
     - -19.06 / 122.07
     - same
   * - ``scan_out[8]``
     - clock to output, late / early
     - 665.13 / 562.01
     - 632.85 / 589.90
     - 664.49 / 560.41

Every input's setup and hold agree within 0.01 ps. The model's
clock-to-output lies 28 to 44 ps inside the top's arrivals, because it is
written without the constraints' 5% cell derates, while its setup and hold
values already hold the derated paths. Timed with those derates, as in the
last column, every clock-to-output comes within 1.6 ps of the top's
arrival. A probe that linked the slow model alone in OpenSTA (``sta``, in
``build/h_handoff/probe``) under the same derates and load gave ``qcmd_ready`` 742.27 / 616.05 ps and ``ring_out[0]``
920.24 / 627.63 ps, and left the constraints at 116.15 / 188.65 ps. At all
three corners, 40 of 40 compared arcs are within the comparison's 3 ps
(``handoff_ports: PASS 40 of 40 compared arcs``). ``make handoff-ports-bad``
shows the comparison failing with the fast model against the slow paths,
and the fast model's ``qcmd_ready`` reads 464.83 ps against 706.52 ps at
SS, so each corner's session gives its own clock-to-output.

``scan_in[0]`` is not compared. It feeds the ring node's flops, so its
path crosses from its ``clk`` budget to ``ring_clk``, where the top bounds
it by the crossing's ``set_max_delay -ignore_clock_latency`` and has no
hold check:

::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: u_ring_node.addr_q[2]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by ring_clk)
    Path Group: path delay

The timing model leaves out exceptions with ``-to``
(``[WARNING LPN-0006] write_timing_model leaves out path exceptions with
-through or -to: the model may be too tight.``) and gives ``scan_in[0]`` a
setup and a hold check against ``ring_clk``. ``rst_n`` likewise has setup
checks against both clocks in the model, where the top bounds it by
``set_max_delay``. The clock pins carry the insertion: at SS ``clk`` has a
tree path of 295.9 ps (min) to 340.0 ps (max) and ``ring_clk`` 331.7 to
345.8 ps, at a slew of 0.

Open items
----------

- The first abstract had no obstruction on M8, where the engine's landing
  straps lie, so a top routing on M8 over the engine could have shorted to
  them. The abstract's rules now obstruct M1 to M8, and the bad case plants
  an obstruction on M9 instead.
- The Liberty views are of ``func``. ``test_mode``, ``scan_en`` and
  ``mbist_en`` have no arcs (case analysis), nor do the 53 unused bits of
  ``qcmd_data`` and the 10 constant bits of ``breq_data``.
- The lane's abstract, copied as it is built, has obstructions on the
  implant layers besides M1 to M5, which the check of the engine's abstract
  would refuse (run once by hand with the lane's layers).
- The sessions warn that the lanes' tied ``lane_id`` pins may make gates
  inside a lane's model switch as one (STA-3793). The views were not timed
  against a flat run of the lanes.
- ``make handoff`` has not been run from a clean checkout, and the GDS was
  copied from the top's own rule without a new check.
