Hand-off views
==============

Frozen databases
----------------

``make views-check-111 views-check-115`` built the views of both steppings
from the frozen 111 MHz database (run ``closure5``) and the ECO database
(round 1, runs ``eco115_2`` and ``eco115_3``), and compared each slow model
with the routed netlist and its parasitics on the same 46 figures of 23
ports as below. The DEFs are byte-identical to those of the release run
(sha256 starting ``1452c3c9`` and ``bf05d319``).

.. list-table::
   :header-rows: 1

   * - Stepping
     - Period (ns)
     - Result at slow
     - Largest difference
   * - 111 MHz
     - 9.009
     - ``COMPARE PASS``, 46 of 46 within 10 ps
     - 6 ps (``csr_addr[2]`` hold)
   * - 115 MHz
     - 8.695
     - ``COMPARE PASS``, 46 of 46 within 10 ps
     - 6 ps (``csr_addr[2]`` hold)

A few lines of the 115 MHz comparison (model, layout, difference, in ns):

.. code-block:: text

   cls_data[0]        setup                  -1.877   -1.877   +0.000
   cls_data[0]        hold                    2.434    2.434   -0.000
   cls_ready          clock_to_output_max     4.731    4.729   +0.002
   map_rsp_data[0]    clock_to_output_max     4.763    4.762   +0.001
   map_rsp_data[0]    clock_to_output_min     4.183    4.186   -0.003
   csr_addr[2]        hold                    0.275    0.269   +0.006
   csr_ack            clock_to_output_max     4.607    4.607   +0.001

The clock-to-output figures are about 0.4 ns longer than on the pre-freeze
database, because the rebuilt clock tree is 0.5 to 1 ns deeper (see the
clock-tree record). The typical and fast models of the frozen databases were
built but not compared.

Development runs on a pre-freeze database
-----------------------------------------

We built the hand-off views of both steppings with the views make include
and checked the timing models against the routed netlist. The layout flow was
being rebuilt at the time, so the views were made from a copy of its routed
database taken before netlist freeze (``9_finish.odb``, sha256 starting
``b0f7217d``, and its ``final`` folder, DEF sha256 starting ``1ed244a1``),
not from ``build/pnr`` itself. Every figure below comes from that copy and
stands for the method, not for the frozen database.

Two runs are recorded here, each a ``make views-N views-check-N`` with the
views root and the stepping's files pointed at the copy:

``views-dev-111``
    the first stepping, read from the copied ``.odb``, at 9.009 ns.
``views-dev-115``
    a stand-in for the second stepping: the same layout read from the copied
    DEF, with both SDC files written again at 8.695 ns. It proves the make
    rules and the DEF path, not an ECO result.

All views of one stepping took under 20 s on four threads, and each model
check about 30 s.

Model against layout
~~~~~~~~~~~~~~~~~~~~

The check times the model in a one-instance wrapper and the physical netlist
with the nominal SPEF in the same way: clocks propagated from the clock pins,
0.1 ns transition at every input, 10 fF at every output, port delays of 0
against the interface's clock, the block's 5% derates and no uncertainty.
Each figure reads like a Liberty arc (setup and hold at an input, the longest
and shortest clock-to-output at an output) and the tolerance is 10 ps. Some
lines of the slow comparison of ``views-dev-111``, in ns:

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Model
     - Layout
     - Difference
   * - ``cls_valid``
     - setup / hold
     - 0.715 / 1.668
     - 0.715 / 1.669
     - 0.000 / -0.001
   * - ``cls_data[0]``
     - setup / hold
     - -1.371 / 1.847
     - -1.371 / 1.847
     - 0.000 / 0.000
   * - ``cls_ready``
     - clock-to-output max / min
     - 3.830 / 3.369
     - 3.831 / 3.370
     - 0.000 / -0.001
   * - ``map_req_flow[5]``
     - setup / hold
     - -1.338 / 1.818
     - -1.338 / 1.818
     - 0.000 / 0.000
   * - ``map_rsp_data[0]``
     - clock-to-output max / min
     - 4.247 / 3.703
     - 4.245 / 3.703
     - +0.003 / +0.001
   * - ``map_freq_word[31]``
     - clock-to-output max / min
     - 3.625 / 3.210
     - 3.625 / 3.213
     - 0.000 / -0.002
   * - ``csr_req``
     - setup / hold
     - 1.709 / 0.089
     - 1.709 / 0.089
     - 0.000 / 0.000
   * - ``csr_wdata[31]``
     - setup / hold
     - 0.074 / 0.224
     - 0.074 / 0.225
     - 0.000 / 0.000
   * - ``csr_ack``
     - clock-to-output max / min
     - 4.759 / 4.217
     - 4.759 / 4.219
     - 0.000 / -0.003
   * - ``csr_rdata[0]``
     - clock-to-output max / min
     - 4.297 / 3.526
     - 4.297 / 3.527
     - 0.000 / -0.001

All 46 figures of 23 ports (six classifier inputs, ``cls_ready``, two mapper
inputs, eight mapper outputs, four register port inputs, ``csr_ack`` and
``csr_rdata[0]``) passed at every corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Result
     - Largest difference
   * - ``views-dev-111``
     - slow
     - 46 of 46 within 10 ps
     - 3 ps
   * - ``views-dev-111``
     - typical
     - 46 of 46 within 10 ps
     - 2 ps
   * - ``views-dev-111``
     - fast
     - 46 of 46 within 10 ps
     - 2 ps
   * - ``views-dev-115``
     - slow
     - 46 of 46 within 10 ps
     - 3 ps

The stand-in gave the same figures as ``views-dev-111``, because the arcs do
not depend on the period. Its abstract has the same 345 pins with the same
shapes and antenna data, the same outline and the same blockages.

How the model must be timed
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first versions of the check did not time the wrapper as the routed
netlist, and the differences showed what the model holds. With ideal clocks
the model missed the clock tree altogether. With propagated clocks but no
derates its setup and hold arcs matched, while its clock-to-output arcs were
5% off at both ends. The model's check arcs therefore hold the block's
derates, and its delay arcs expect the chip's timer to apply them. Slow
corner, ``views-dev-111`` database, in ns (model minus layout):

.. list-table::
   :header-rows: 1

   * - Wrapper timed with
     - ``cls_data[0]`` setup
     - ``cls_data[0]`` hold
     - ``cls_ready`` max
     - ``cls_ready`` min
     - ``csr_ack`` max
   * - ideal clocks, no derates
     - +1.834
     - -3.378
     - -3.557
     - -1.660
     - -1.297
   * - propagated clocks, no derates
     - 0.000
     - 0.000
     - -0.183
     - +0.177
     - -0.226
   * - propagated clocks, 5% derates
     - 0.000
     - 0.000
     - 0.000
     - -0.001
     - 0.000

The integration notes (section "Hand-off views") tell the chip to time the
model in the last way.

Abstract
~~~~~~~~

The abstract writer blocked every layer in use over the whole die, TopMetal1
included, so the supply straps lay under a TopMetal1 blockage. The supply
pins themselves were present (42 straps each for ``VDD`` and ``VSS``). The
views script now replaces that blockage by TopMetal1 blockages outside the
straps, keeping one spacing (1.64 um) clear round each, and checks the result
in every build. On the writer's own output the check stops the build:

.. code-block:: text

   abstract: 105 pin shapes on the south edge on Metal4
   abstract: 120 pin shapes on the west edge on Metal3
   abstract: 118 pin shapes on the east edge on Metal3
   abstract: 84 supply pin shapes, blockages on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   abstract fault: TopMetal1 blockage 0 0 3229440 2018520 within one spacing of the supply pin 3184440 30020 3186840 1988500

After the change the same lines print without a fault, and the TopMetal1
blockage is 201 rectangles.

Parasitics
~~~~~~~~~~

The platform's rules file has one model (a single nominal corner), and the
sign-off command extracts with the same file. The kit also has minimum,
nominal and maximum rules made with open tools, which its own configuration
leaves disabled. They were tried by hand on the same copy (run
``views-dev-rcx``, one extraction with each rules file):

.. list-table::
   :header-rows: 1

   * - Rules
     - Total capacitance (pF)
     - Total resistance (kohm)
   * - platform, nominal
     - 1,404
     - 16,327
   * - kit, open tools, minimum
     - 3,405
     - 15,715
   * - kit, open tools, nominal
     - 3,831
     - 16,366
   * - kit, open tools, maximum
     - 4,267
     - 17,016

Resistance agrees, but the open-tool rules give 2.4 to 3.0 times the
capacitance, so they describe another model and not a spread round the
platform's. The views therefore carry one nominal SPEF, which matched the
flow's own final SPEF in size and totals.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input and failed:

- The model check with the typical model given as the slow one failed on 45
  of 46 figures (``cls_ready`` clock-to-output max 2.552 against 3.831 ns).
- The model check with a model file that does not exist stopped with
  ``compare_views: couldn't open ...: no such file or directory`` and failed
  the target.
- The abstract check on the writer's unchanged abstract failed, as shown above.
- The stand-in for the second stepping, first given the 111 MHz constraints,
  stopped at ``damodar_acr_func.sdc: clk_core period 9.0090 ns, not 8.695``.

Not run
~~~~~~~

- ``make views`` on ``build/pnr`` itself, and the views of the frozen
  database. These figures must be repeated on it.
- The second stepping's views, because its ECO rounds have not finished.
- The shift mode has no timing model. Only the functional mode is modelled.
- No slow or fast SPEF was written, and the effect of the nominal parasitics
  on the slow and fast models was not measured.
- The abstract was not read by a chip-level router or grid generator, and the
  GDS was copied without a check of its own.
