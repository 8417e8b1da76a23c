Run r08: hold buffers in the post-route ECO, on r07's routed database
=====================================================================

The routed database of run r07 (``10_detail_route.odb``: RTL 05ba676, flow
024b0de) with the post-route ECO stage of commit cd82277, in a build folder
of its own. The stage was run as ``make -o detail_route eco`` and, after the
fix below, its last session again by hand with the same settings. Sign-off
of r07 had missed hold only, by 5.97 ps at FF on 65 endpoints and 2.50 ps at
TT on 10, in both modes (``r07_four_stage_requantizer.rst``).

What the stage does now
-----------------------

- It times SS, TT and FF in one session (``flow/open.tcl`` takes any list of
  corners), in func with the scan enable free, on the routed database's own
  extraction.
- A session in shift mode (``flow/eco_views.tcl``) lists shift's hold
  endpoints under the margin. Shift's port budgets count from another mean
  clock arrival, so the fill port's registers miss there and not in func.
- Threshold swaps come first. Each endpoint still under the 5 ps margin then
  gets a ``BUFx2_ASAP7_75t_R`` (about 11 ps at FF) at its pin, where setup
  keeps 15 ps more than the buffer costs.
- The new buffers are legalized with every other cell locked and a free
  site on each side, only the nets of the new buffers lose their wires, and
  global and detailed routing run incrementally. In r07's first buffered ECO
  the legalizer had moved unlocked neighbours and the router stopped on an
  untouched flop's pin without an access point (DRT-1231).

Tool lines
----------

The first attempt stopped at legalization. ``insert_buffer`` makes each name
unique with a number of its own (``eco_hold_7`` became ``eco_hold_725244``),
so the script locked its own buffers as well and the legalizer had nothing to
move::

  [WARNING STA-0349] instance 'eco_hold_0' not found.
  [WARNING DPL-0006] Site aligned check failed (67).
  [ERROR DPL-0033] detailed placement checks failed.

The script now finds each buffer as the driver of the pin it buffers. The
second attempt (``build/flow/logs`` of its build folder)::

  worst slack max 4.8          (with the flow's 40 ps ECO reserve)
  worst slack min -6.5
  hold round 1: 57 paths under 5 ps, 25 swaps
  hold round 2: 47 paths under 5 ps, 2 swaps
  hold round 3: 45 paths under 5 ps, 0 swaps
  hold round 1: 45 endpoints under 5 ps, 45 buffers
  hold round 2: 0 endpoints under 5 ps, 0 buffers
  shift: 22 buffers for 22 steps
  ECO: 27 threshold swaps for hold, 67 hold buffers, 0 swaps for setup
  ECO: 1 threshold swaps for slew
  worst slack max 4.8
  worst slack min 5.0
  Total cells: 67   Diamond Move Success: 67   max displacement 3.7 u
  ECO: wires of 52 nets destroyed

Shift's list had 22 endpoints under 5 ps: the fill port's ``pin_data_q``
registers (+1.25 to +1.84 ps in the flow's three-corner view, -1.6 ps in
r07's sign-off), four SRAM address and enable pins, the worst
``u_core.g_bank[7].u_bank.u_sram.macro/ce_in`` at -0.33 ps, and scan
hops.

Pin access passed this time, with no DRT-1231. Detailed routing then went
over the whole block again::

  [INFO DRT-0199]   Number of violations = 2828.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5
  Metal Spacing     1844    843      9      0      0      0      1
  Short                0     26     26      1     10      0      2
  [INFO DRT-0267] cpu time = 02:37:52, elapsed time = 00:20:52, memory = 26474.32 (MB), peak = 28567.46 (MB)

The first repair iteration then took the markers only from 2,828 to 2,747
by 80% of the block, in 23 minutes::

    Completing 70% with 2766 violations.
    Completing 80% with 2747 violations.

At that rate the router would not have converged in the hours left, so the
run was stopped there. It has no routed result, GDS or sign-off, and r07
remains the routed run of record.

Diagnosis and next step
-----------------------

Hold buffers no longer stop the router on a pin without access, but 67
buffers on 52 nets made it route the whole block again, and its first pass
left 2,687 M1 and M2 spacing markers that its repair iterations hardly
reduce. r07's own routing had 0 markers, so the markers come from the ECO's
changes or from routing a routed database again; their cause is not found
yet. The next run
judges whether r07's hold, at -6.5 ps in the flow, needs a post-route ECO at
all: with the chains ordered by clock leaf (stage ``8_2_scan_reorder``), the
scan hops that every r07 miss sits on share their leaf, and in r07 no
same-leaf hop needed a hold buffer (``r07_hold_buffers.txt``).
