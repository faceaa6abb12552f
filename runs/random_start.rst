Power-up from random register starts
=====================================

Release 2.0's README listed a weakness found while the derivative's bench was
written: the testbench fails at power-up under Verilator when every variable
starts random (``+verilator+rand+reset+2``), on both products, while the
sign-off command's runs pass. This record finds the cause. The RTL, the
netlists and the layouts are not at fault and stay as released.

Runs before the fix
-------------------

All runs are the twelve runs of the testbench on the RTL with the kit's SRAM
models, seeds 1 to 10 unless stated. Run ``rs0`` builds the bench in Verilator
with ``--x-initial unique --x-assign unique`` and runs it with
``+verilator+rand+reset+2 +verilator+seed+N``, so every variable of the
design, the SRAM models and the bench starts random. Run ``rs1`` uses the
project's simulator with a two-state random start confined to one part of
the design, the rest starting unknown as usual.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - Run
     - Random start
     - Runs passing
     - Failing seeds
   * - ``rs0``
     - every variable, 48 flows (Verilator)
     - 60 of 120
     - 3, 5, 6, 8, 9, every run
   * - ``rs0``
     - every variable, 64 flows (Verilator)
     - 48 of 120
     - 1, 3, 6, 7, 9, 10, every run
   * - ``rs1``
     - the design instance, 48 flows
     - 72 of 120
     - 3, 4, 5, 6, every run
   * - ``rs1``
     - the design instance, 64 flows
     - 24 of 120
     - all but 6 and 7, every run
   * - ``rs1``
     - SRAM arrays alone, both products, seeds 1 to 3
     - 72 of 72
     - none
   * - ``rs1``
     - the design's own modules without the SRAM models, 48 flows, seeds 1 to 3
     - 24 of 36
     - 3, every run

Every failure is at power-up, before the first register access, and a seed
fails every run or none. The first wrong output is one of three:

.. code-block:: text

   ERROR at 2000 ps, core cycle 0: core outputs not low 1 ns after rst_core_n fell
   ERROR at 2000 ps, core cycle 0: csr_ack not low 1 ns after rst_csr_n fell
   ERROR at 27000 ps, core cycle 3: csr_rdata is 9e6a5a4c while the register port is in reset

The trace of ``rs1``, 48 flows, seed 4, ``+test=core_reset``, shows the
synchronized core reset low from time zero. When the port reset falls at
1 ns the register-port side's synchronized reset falls with it, but the core
side's net has no event, and ``cls_ready`` and ``map_req_ready`` keep their
random start until the first ``clk_core`` edge at 4.5 ns:

.. code-block:: text

   time (ps)  signal                  value
   0          rst_core_n, rst_csr_n   1, 1
   0          dut.core_rst_n          0
   0          dut.csr_rst_n           1
   0          cls_ready               1
   0          map_req_ready           1
   1000       rst_core_n, rst_csr_n   0, 0
   1000       dut.csr_rst_n           0
   2000       bench check: cls_ready still 1

Cause
-----

Every flop with a reset is written as ``always @(posedge clk or negedge
rst_n)``, which synthesis maps to the kit's flop with an active-low clear. The
cell clears on the level of that pin. The simulator, however, runs the
process only on an event, and from a two-state start the second flop of a
reset synchronizer can start at 0. The reset is then asserted inside the
block from time zero, no falling edge ever reaches the flops behind it, and
they keep their random values until their next clock edge, or for good behind
a clock gate that stays closed. A seed fails exactly when one of the two
synchronizers starts low, which is why the SRAM arrays alone never fail and
the flops alone fail at the same seeds as the whole design. A four-state start
has no such case, because a change from unknown to 0 is a falling edge. The
sign-off command's netlist runs evaluate every flop once at power-on, and they
passed from three random starts and from all ones on all four databases of
release 2.0 (runs ``rel19`` and ``rel19b``).

So the block does what the specification says at power-up, and the failure
belongs to the RTL simulation from a two-state start. No design register is
left undefined by the reset, no SRAM row is read before it is written, and
the bench and the reference model rely on no start value of the design.

Fix
---

The random-start harness ``tests/random_start_tb.sv`` instantiates the
product's testbench unchanged and gives each internal reset net one rise and
fall at time zero (a force to 1 released after 0.1 ns). These are the only
nets inside the block that drive an asynchronous clear, apart from the
synchronizers' own flops, which the reset ports clear with a real falling
edge. A net that starts high sees no change. ``make random-start`` runs the
reset runs (``core_reset``, ``csr_reset`` and ``both_resets``, which hold each
reset alone and both together at their minimum lengths and make an access in
the first cycle after each) with the design instance drawn from seeds 1 to 4.
It runs in CI for both products and in ``make signoff``. The sign-off bench
keeps its twelve runs, and the specification's resets section now states the
power-up behaviour.

Runs after the fix
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Run
     - Random start
     - Runs passing
   * - ``rs2``
     - the design instance through the harness, 48 flows, twelve runs
     - 120 of 120
   * - ``rs2``
     - the design instance through the harness, 64 flows, twelve runs
     - 120 of 120
   * - ``rs2``
     - every variable through the harness, 48 flows (Verilator), twelve runs
     - 120 of 120
   * - ``rs2``
     - every variable through the harness, 64 flows (Verilator), twelve runs
     - 120 of 120
   * - ``make random-start``
     - the design instance, three reset runs, seeds 1 to 4, each product
     - 12 of 12 on each product
   * - ``make random-start-cut``
     - the same on a copy of the RTL without the clear of ``csr_rdata``
     - 0 of 12, as required, each failing with ``csr_rdata is ... while the
       register port is in reset``

The new runs were also seen to fail without the harness's time-zero event:
that is run ``rs1`` above.

Not run
-------

No database changed, so no gate-level random-start run of our own was made;
the sign-off command's netlist runs above stand for the released databases.
The harness names the two internal reset nets, so a change of those names
must be carried into it.
