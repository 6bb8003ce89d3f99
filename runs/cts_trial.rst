Trial clock tree on the placed design
=====================================

To see how much of the placed slack survives a real tree, a scratch script
(not part of the flow) built the default tree on ``place-4`` with
``BUFx4``, ``BUFx8`` and ``BUFx12``, read the functional constraints again with
``clock_tree_built`` set, repaired setup once and legalized. No hold repair,
no routing.

===========  ==========  ============  =============  ==============  ===========
Clock        Sinks       Buffers       Latency        Skew at flops   Setup WNS
===========  ==========  ============  =============  ==============  ===========
dec_clk      24,562      1,959         392 to 433 ps  41.8 ps         +20.2 ps
pkt_clk      215         25            237 to 244 ps  7.9 ps          +127.7 ps
rxa_clk      550         66            254 to 286 ps  31.4 ps         +1,064.9 ps
rxb_clk      550         69            227 to 257 ps  29.9 ps         +1,074.4 ps
cfg_clk      110         20            251 to 253 ps  1.8 ps          +4,168.5 ps
===========  ==========  ============  =============  ==============  ===========

Before the setup repair dec_clk missed by 20.4 ps (TNS -50.6 ps, 5 ends,
all lane write-back adders) and pkt_clk by 10.2 ps
(``u_out.full_q[1]`` to ``u_out.reads_issued_q[0]``, 10 levels).

What this shows for the tree stage:

- The dec_clk insertion delay (392 to 433 ps) is over the 380 ps target, and
  with the gated branches the registers' arrivals spread from 355 to 455 ps.
- The clock gates sit high in the tree. The worst gating check, from
  ``u_dec.u_store_chain.load`` (425 ps) to the gate of
  ``u_dec.u_store_chain`` (153 ps), loses 272 ps to skew.
- The SRAM clock pins hang on a separate macro tree
  (``u_out.u_ram.u_macro/rclk`` at 257 ps against its flops at 219 ps).
- Hold misses by up to 73.4 ps before any hold repair.
- The tree adds 2,139 buffers, which takes the design to about 89,600
  cells before hold repair.

Second trial, on ``place-5``
----------------------------

The same script on the placement of ``086972e`` built 1,500 dec_clk buffers
(latency 397 to 422 ps, skew 25.1 ps) and met every clock after the setup
repair (dec_clk +21.4 ps, pkt_clk +95.9 ps). Before any hold repair, 123
ends missed hold:

- 120 are scan inputs (``SI``) of lane, chain and rotator flops, where a
  chain hops between gated branches of dec_clk. Functional mode still
  times them, since the scan flop's hold arcs do not depend on
  SE.
- The worst, -113.1 ps, is the pkt_clk toggle flop sampled in dec_clk
  (``u_out.phase_q`` to ``u_out.phase_sample_q``). The pkt_clk tree reached
  its flops at 226 ps and the dec_clk tree at 427 ps; the two trees must be
  built to one insertion delay, within the 60 ps that the plan allows
  between them.
