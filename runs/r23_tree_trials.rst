Run r23: clock-tree builder options against insertion (finding 3), a study
=========================================================================

Three sessions of the tree stage (``flow/cts.tcl`` with the builder's
options changed in a copy kept outside the repository) on run r19's
detailed placement, at four threads each, side by side. None of them
changed the flow, and nothing after the tree was built. The aim was to see
whether the tree builder's own options lower insertion before a tree is
designed by hand, as finding 3 of the r07 review asks.

==================================  ===============  ===============  ==============  ===========  ==============
trial                               latency before   delay buffers    latency after   skew after   worst slack
                                    the balance      of the balance   the balance                  after, max/min
==================================  ===============  ===============  ==============  ===========  ==============
as the flow (BUFx12 root)           172.8 to 443.0   1,921            220.5 to 447.8  227.3        -101.9 / -68.3
as the flow, ``-balance_levels``    172.8 to 443.0   1,921            220.5 to 447.8  227.3        -101.9 / -68.3
BUFx24 root, ``-balance_levels``,   181.4 to 439.2   1,579            219.1 to 449.2  230.1        -127.9 / -58.3
clusters of 30 sinks within 60 um
==================================  ===============  ===============  ==============  ===========  ==============

Latencies in ps at SS from the tree stage's own report (placement
parasitics, clock wires estimated on M5), worst slack in ps at the same
point, before setup and hold repair. The first row is the flow's tree,
and its figures match r19's log of the stage.

What it shows:

- ``-balance_levels`` changes nothing on this design: the tree is the same
  to the buffer.
- A stronger root and larger clusters cut the leaf balance's delay buffers
  by 18% and raise the worst hold slack by 10 ps, but setup at this point
  falls by 26 ps, and the latest sink still arrives at about 449 ps.
- The latest sink that each report names is an SRAM clock pin
  (``g_bank[5]``, before the balance), a lane's product register
  (``g_lane[0].u_mac_lane.product``, after it) or a fill-unit register
  (``u_fill.feature_write_data_q``); the earliest are ungated or
  short-branch registers (weight buffer, bank read data, requantizer). The
  product registers sit behind the lane's product clock gate. Whether the
  whole spread of about 270 ps before the balance is the depth of the gated
  branches was not measured branch by branch in this study.

So the builder's options do not lower the latest arrival. The next step is
to measure the latency of each gated branch below its gate, and if they
carry the spread, to make them shallower, for example by cloning each
clock gate by its register groups so that each clone drives one short
branch, and balancing the branches where they split; that is not designed,
and finding 3 stays open.
