Slice sign-off after routing
============================

Sign-off judged the routed slice three times, each with::

    signoff run signoff/dce_slice.toml --only slack,electrical,clocks,placement,routing,antenna \
      --out build/signoff/route.slice

from ``build/dce_slice/final.def`` and ``final.gds``, with the modes
``func`` and ``shift`` at SS, TT and FF. Each run took about 20 minutes,
most of it in the clock check's audit at SS.

First run, on ``route-3``
-------------------------

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 7 ports meet logic with no buffer or pad between:
            cmd_valid, drn_req_valid, off_valid, sym_valid[0], sym_valid[1] and 2 more
    PASS  slack        36 of 36 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Short/M6: 6 ... _07576_ and obstruction: at 170.940 87.760 um, ...
    PASS  clocks       10 of 10 items passed

Repair had hung logic on some port nets beside their buffers (an AND2 on
``cmd_valid``, an OA21 reading ``bist_fail`` back), or left an output driven
by a gate. The clock tree stage now puts a buffer between each such port and
its logic, and keeps the port nets from later repairs
(``buffer_bare_ports`` in ``flow/scripts/stage.tcl``; 229 ports on the new
netlist, none found again at the routing stage). The six M6 shorts were the
register file wires of ``slice_routing.rst``.

Second run, on ``route-5``
--------------------------

Electrical passed. Routing failed on two signal wires in the north M6
reservation stripe, beside the offset queues::

    fail rules/Short/M6: 2 ... _010514_ and obstruction: at 188.196 97.360 um,
      _010517_ and obstruction: at 188.220 97.680 um

The router's own check had reported only the two bank spacing markers: it
leaves out wires in an obstruction that spares supply nets. The routing
stage now looks for signal wires in the design's obstructions itself
(``nets_in_obstructions``) and routes those nets again first.

Third run, on ``route-6``
-------------------------

Every group run passed, and the verdict was partial only because the other
groups were left out::

    PASS  placement    4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PARTIAL dce_slice (not signed off): 5 passed; not applicable: antenna

``route-6`` had no net in an obstruction after routing; the two bank
spacing markers of the router's own check are not counted by sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-3``
     - ``route-5``
     - ``route-6``
   * - Verdict (of the groups run)
     - FAIL: electrical, routing
     - FAIL: routing
     - PARTIAL: all five pass
   * - Setup slack (worst of modes and corners, ns)
     - 0.0216
     - 0.0075
     - 0.0312
   * - Hold slack (ns)
     - 0.0095
     - 0.0095
     - 0.0096
   * - Flow's own worst setup SS / hold FF after extraction (ps)
     - +25.9 / +7.8
     - +14.7 / +7.5
     - +43.4 / +6.8
   * - Clock latency, skew, port skew (ns)
     - 0.265, 0.022, 0.010
     - not kept
     - 0.247, 0.025, 0.009
   * - Clock slew at TT (ps, limit 60)
     - 39.3
     - not kept
     - 40.2
   * - Router violations counted by sign-off
     - 6
     - 2
     - 0

Sign-off's setup slack came out 4 to 12 ps under the flow's at SS, and its
hold within 3 ps of the flow's at FF. Its port skew bar is 58.8 ps (5% of
the period); the port registers lay within 9 to 10 ps of the mean.

Not run here: lock, design, bench, rtl, equivalence, macros, grid, power,
ir, drc, lvs, parasitics, sdc and the other groups.
