Delayed clock simulation
========================

The open-items list held the finding that, with clk_fe delayed 30 ps in simulation (inside the 80 ps skew
target between clk_ck and the divided clocks), several bench runs differed from the undelayed build while all
of them passed. The repository kept no record of how that experiment delayed the clock, so it was rebuilt
here as ``make delayed-clock`` and run on the frozen RTL and on two earlier commits.

Method
------

The bench is built once with a model of the kit's clock mux cell (tests/delayed/AO22x1_ASAP7_75t_L.sv) that
delays its output by a transport delay on the clk_fe root (``+fe_delay_ps``) or the clk_dfi root
(``+dfi_delay_ps``) and is the plain cell everywhere else. The delay therefore moves the whole tree of that
clock, its clock gates and the macros' clock pins with it, and leaves the testbench's own clocks alone. A
monitor bound into the bench (tests/delayed/delayed_trace.sv) prints every DFI command, write-data and
read-enable cycle, every front-end transfer and the four ready and valid lines once a clk_fe cycle, each with
its clk_ck cycle. Every run of design.json is made without a delay and then with each root delayed, and the
two traces must be identical line by line (tests/delayed/delayed_compare.py).

rst_n is asynchronous, so an edge of it that falls between the undelayed and the delayed edge of a clock that
samples it is legitimately taken one cycle of that clock earlier. The monitor marks every such edge, and a
difference is accepted only within 64 clk_ck cycles (the minimum channel reset) after one. The hclk crossings
are not marked this way, so a capture there moved by a delayed clk_dfi would show as a failure.

Cause
-----

The difference is reproduced on commit d0a6719, the last before the scheduler's crossings to clk_fe were
moved off the shared edges (85f7240). With clk_fe delayed 30 ps, all 12 runs still pass and all 12 differ.
The first difference in ``test=sustained_reads`` is a write response taken at cycle 293 instead of 297:

.. code-block:: text

   undelayed  T 293 fe wr_ready 0 rd_ready 1 wrsp_valid 0 rdata_valid 0
   delayed    T 293 fe_wrsp tag 01 fail 0

The scheduler's decide_valid changed on a clk_dfi edge that is also a clk_fe edge (cycle 278, 231,157 ps),
and the write buffer's decision_valid took it on that clk_fe edge:

.. code-block:: text

   undelayed  231157 clk_fe rises: sched.decide_valid 0 (old value taken)
              231157 sched.decide_valid becomes 1
   delayed    231157 sched.decide_valid becomes 1
              231187 clk_fe rises: sched.decide_valid 1 (new value taken)

A register in RTL simulation changes at its clock edge with no clock-to-output delay. Once the capturing clock
is delayed by any amount, a register launched on the shared edge is already new when it is sampled, which is
a hold violation that the simulation makes and silicon does not: the path is a timed single-cycle path, and
its hold check at the real skew keeps the old value at that edge, as the undelayed simulation does. The
differing build was therefore the delayed one, and the difference is an artifact of zero-delay simulation,
not a race in the design. The scheduler's read_take, taken by the front end on the shared edge of cycle 162,
gave the first difference of ``test=workload`` in the same way, a read accepted at cycle 169 instead of 173.

Commit 85f7240 changed the scheduler so that every register read by clk_fe changes only at the start of
dfi_phase 1, which is no clk_fe edge, as the specification's crossing rule requires. The open-items row was
written at 46f25fc, after that change, and the same experiment there and on the frozen RTL finds no
difference.

Results
-------

All runs of design.json at a delay of 30 ps on the clk_fe and on the clk_dfi root:

============================  ==================  ================  ================
build                         clk_fe +30 ps       clk_dfi +30 ps    bench runs
============================  ==================  ================  ================
d0a6719, before 85f7240       12 of 12 differ     0 of 12 differ    all pass
46f25fc, row written          0 of 12 differ      not run           all pass
frozen RTL (ebba4a6)          0 of 12 differ      0 of 12 differ    all pass
selftest copy                 12 of 12 differ     not run           all pass
============================  ==================  ================  ================

On the frozen RTL, at larger delays only the asynchronous rst_n moves. At 80 ps on clk_fe, ``test=phy_sync``
differs from cycle 15,631, eleven cycles after an rst_n fall 43 ps after a clk_fe edge. At 200 ps,
``test=resets`` and ``test=phy_sync`` on clk_fe and ``test=resets`` on clk_dfi differ, each within 11 cycles
of such an rst_n edge. At 500 ps on clk_fe, beyond the bench's sampling point half a clk_ck cycle after the
edge, no run agrees and the target fails.

``make delayed-clock-selftest`` builds a copy of the scheduler whose offer and read takes are raised again
on the shared clk_dfi edge, as before 85f7240. Every run of that copy passes undelayed, and the target sees
all 12 differ at a 30 ps clk_fe delay (first at cycle 169 in ``test=workload``), so the check fails there as
it must.

``make delayed-clock`` builds in about 70 s at ``-O0`` and runs the 36 simulations in about 90 s on one
core. It is not part of ``make test``.

What it does not check
----------------------

The comparison covers the crossings between clk_dfi and clk_fe in both directions, since either clock can be
delayed against the other. It cannot test the crossings between clk_ck and a divided clock: the divided clocks
come from registers on clk_ck, so they cannot be moved ahead of it, and a delay behind it leaves the delta
order of zero-delay simulation unchanged (a clk_ck register launched on a shared edge is seen new by either
build). Those crossings rest on the ck_phase rules in the specification and on the clock-generator unit
bench. Skew within one domain is not modelled, and the hclk crossings are not exempted as rst_n is.
