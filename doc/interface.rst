Oroblanco-RME interface
=======================

Oroblanco-RME takes 128-bit ray descriptors on its west edge, renders each ray
through a neural radiance field held in on-chip tables, and returns one 64-bit
pixel word per ray, in the order in which the rays were accepted. The host
programs it over APB and loads the field (hash tables, occupancy grid and MLP
weights) through a 128-bit model-load port. This page gives everything that is
visible at the ports and registers of ``rme_top``, and the ports of the
hardened ``rme_core``, to the level needed to verify the block.

Clocks and ports of ``rme_top``
-------------------------------

``clk`` runs at 1.35 GHz (740.7 ps) and ``pclk`` at 100 MHz. The two are
asynchronous. Every port except the APB group, ``pclk`` and ``presetn`` is
sampled or launched on the rising edge of ``clk``.

Outside the resets either clock may stop low. With ``pclk`` stopped between
APB accesses the engine keeps rendering. With ``clk`` stopped, APB accesses
still complete and status reads return the last copy, and the crossings
resume once both clocks run. Stop ``clk`` only while the engine is paused and
idle.

=================  =====  =====  ==================================================
port               dir    width  meaning
=================  =====  =====  ==================================================
``clk``            in     1      core clock
``rst_n``          in     1      core-domain reset, active low, asynchronous at the pin
``pclk``           in     1      APB clock
``presetn``        in     1      APB reset, active low, asynchronous at the pin
``ray_valid``      in     1      ray descriptor valid
``ray_ready``      out    1      the block accepts a ray in this cycle
``ray_data``       in     128    ray descriptor
``load_valid``     in     1      model-load beat valid
``load_ready``     out    1      the block accepts a beat in this cycle
``load_data``      in     128    model-load beat
``pix_valid``      out    1      pixel word valid
``pix_ready``      in     1      the receiver accepts a pixel in this cycle
``pix_data``       out    64     pixel word
``paddr``          in     12     APB byte address
``psel``           in     1      APB select
``penable``        in     1      APB access phase
``pwrite``         in     1      APB write
``pwdata``         in     32     APB write data
``prdata``         out    32     APB read data
``pready``         out    1      APB ready, always 1
``pslverr``        out    1      APB error
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode: bypasses the reset synchronizers
``scan_in``        in     20     scan chain inputs
``scan_out``       out    20     scan chain outputs
=================  =====  =====  ==================================================

Handshakes
~~~~~~~~~~

The ray, model-load and pixel ports follow the usual valid/ready rule: a
transfer happens on a rising edge of ``clk`` at which both valid and ready are
1. The sender holds valid and data until the transfer. Ready may rise and fall
at any time and does not depend on valid in the same cycle. ``ray_ready`` and
``load_ready`` come straight from registers, and ``pix_ready`` passes one gate
into the enable of the pixel output register, so each can be timed with the
budgets of the requirements.

Scan chains 0 to 15 run through the cores (chain ``4c+k`` is chain ``k`` of
``u_core<c>``), and chains 16 to 19 through the top's own registers. In scan
shift both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1. In
functional use ``scan_en``, ``test_mode`` and ``scan_in`` are 0 and ``scan_out``
is to be ignored.

Ray descriptor
--------------

=========  ========  ===========================================================
bits       field     meaning
=========  ========  ===========================================================
15:0       pos_x     start position, unsigned Q5.11 grid coordinate
31:16      pos_y     as pos_x
47:32      pos_z     as pos_x
63:48      dir_x     step vector, signed, in units of 2\ :sup:`-11` voxel
79:64      dir_y     as dir_x
95:80      dir_z     as dir_x
119:96     pixel     pixel index, returned in the pixel word
127:120    flags     reserved, ignored
=========  ========  ===========================================================

The grid is 32 x 32 x 32 voxels, so a position component covers the whole grid
(voxel index in bits 15:11). The top byte of each direction component
(``dir[15:8]``, signed) is also the direction input of the MLP.

Pixel word
----------

=========  ========  ===========================================================
bits       field     meaning
=========  ========  ===========================================================
7:0        R         red
15:8       G         green
23:16      B         blue
31:24      A         opacity
55:32      pixel     the ray's pixel index
63:56      zero      always 0
=========  ========  ===========================================================

Pixels leave in the order in which their rays were accepted on the ray port,
whichever core rendered them.

Queue and dispatch
------------------

With dispatch paused the ray port takes 256 rays, and ``ray_ready`` then stays
low until dispatch takes one. Dispatch sends each ray to a core that holds two
link credits, taking the cores in the order 0, 1, 2, 3 and skipping a core
without credits. It starts at core 0 after ``rst_n`` and, after a pause or an
idle spell, carries on from the core that took the last ray. The choice of core
shows only in ``SAMPLES0..3`` and ``DROPS0..3``.

A ray is dispatched only when one of the 512 reorder slots is free. A slot is
freed when its pixel is read from the reorder buffer into the output queue,
which holds up to five pixels ahead of the pixel port. So at most 517 rays are
dispatched and not yet sent on the pixel port, and while that port is
stalled a ``MODEL`` write reaches every ray accepted after those 517.

Rendering
---------

The results below are exact: the reference model and the RTL compute the same
bits. All shifts written ``>>>`` are arithmetic (rounding toward minus
infinity), ``>>`` are logical, and ``clamp(v, lo, hi)`` saturates.

Marching
~~~~~~~~

A ray starts at ``p = (pos_x, pos_y, pos_z)``. The step is
``delta = dir >>> STEP.shift`` per component, on 16-bit signed values. Then,
repeatedly:

1. If the voxel ``p >> 11`` is occupied, a sample is taken at ``p``.
2. If every component of ``delta`` lies between -127 and 127, the ray ends.
3. ``p + delta`` is formed without wrapping. If any component lies outside 0 to
   65535, the ray ends. Otherwise ``p`` takes the new value.

A legal step is therefore at least 128 units (1/16 voxel, one cell of the
finest hash level) on some axis. Along that axis the position moves by at
least 128 in the same direction at every step, and the grid spans 65,536
units, so the longest legal ray visits 65,536 / 128 = 512 positions (for
example ``pos_x`` = 65535 with a step of -128 on x). A ray with a shorter
step, including a zero step and a small negative direction that the shift
rounds to -1, takes at most one sample and ends. No descriptor holds a slot
for more than 512 positions, and a bad descriptor costs one pixel and nothing
else.

Occupancy word ``w`` (0 to 255), bit ``b`` (0 to 127) holds voxel
``x = b[4:0]``, ``y = {w[2:0], b[6:5]}``, ``z = w[7:3]``.

Hash encoding
~~~~~~~~~~~~~

Each sample is encoded at eight levels ``l`` = 0 to 7. Level ``l`` divides the
grid into ``2^(l+2)`` cells an axis. For each axis the cell index is
``c = p >> (14 - l)`` and the 4-bit fraction is ``f = (p >> (10 - l)) & 15``.
The eight corners are ``(dx, dy, dz)`` in {0, 1}\ :sup:`3`, with corner
coordinates ``c + d``. A corner's table index is

``h = ((cx + dx) ^ ((cy + dy) * 433) ^ ((cz + dz) * 405)) & 1023``

(433 and 405 are the low ten bits of the usual primes 2654435761 and
805459861). Its weight is ``W = wx * wy * wz``, where ``w = f`` if ``d = 1``
and ``w = 16 - f`` if ``d = 0``. The eight weights of a level add up to 4096.

Entry ``h`` of level ``l`` is in bank ``h[2:0]``, word ``{l, h[7:3]}``, bits
``32*h[9:8] + 31`` down to ``32*h[9:8]``. An entry holds two FP16 features:
feature 0 in its low 16 bits, feature 1 in its high 16 bits.

Each feature is converted to a signed Q4.12 integer ``q`` before it is
weighted. With sign ``s``, exponent ``e`` and fraction ``m`` of the FP16 value,
the magnitude is 0 if ``e = 0``, 32767 if ``e = 31``, and otherwise
``(1024 + m) << (e - 13)`` for ``e >= 13`` or ``(1024 + m) >> (13 - e)`` below,
limited to 32767; ``q`` is the magnitude, negated if ``s = 1``.

For each level and feature, ``acc = sum of W * q`` over the eight corners, and
the MLP input is ``x[2l + feature] = clamp(acc >>> 17, -128, 127)``.

MLP
~~~

The inputs ``x[0..15]`` are the features, ``x[16..18]`` are ``dir_x[15:8]``,
``dir_y[15:8]`` and ``dir_z[15:8]``, and ``x[19] = 127``. With signed 8-bit
weights of the ray's model,

``h[j] = clamp((sum over i of w1[j][i] * x[i]) >>> 7, 0, 127)`` for ``j`` = 0 to 31

``y[n] = clamp((sum over j of w2[n][j] * h[j]) >>> 7, 0, 255)`` for ``n`` = 0 to 3

``y[0]`` is the density and ``y[1..3]`` are red, green and blue.

Compositing
~~~~~~~~~~~

A ray starts with transmittance ``T = 0xFFFF`` and colour ``C = (0, 0, 0)``,
16 bits each. For each sample in order, with ``a = y[0]``:

``w = (T * a) >> 8``, then ``C[c] = min(C[c] + ((w * y[c+1]) >> 8), 0xFFFF)``
for each colour, and ``T = T - w``.

Once ``T`` falls below 256 (1/256), the ray is retired: its later samples are
dropped and not counted, and the core stops marching it. The pixel is
``R = C[0] >> 8``, ``G = C[1] >> 8``, ``B = C[2] >> 8`` and
``A = (0xFFFF - T) >> 8``. A ray with no sample gives RGBA 0.

Whether a retirement stops the march one sample earlier or later has no effect
on the pixel, because dropped samples never change ``T`` or ``C``.

Model load
----------

The host sets ``LOAD_TARGET`` and ``LOAD_ADDR`` over APB, then sends beats on
the load port. Each beat is written to every core at the current beat index,
and the index then increases by one, wrapping from 8191 to 0. Writing
``LOAD_ADDR`` sets the index again, and so does the end of ``rst_n``, which
restarts at ``LOAD_ADDR``. Every write counts, so after several writes in
back-to-back accesses the index is the value of the last one.

========  ===========  ======  =================================================
target    contents     beats   beat index
========  ===========  ======  =================================================
0         hash tables  2048    ``{bank[2:0], word[7:0]}``; the beat is the word
1         occupancy    256     ``word[7:0]``; the beat is the word
2         weights      128     ``{model, k[3:0], quarter[1:0]}``; bytes
                               ``16*quarter + 15`` down to ``16*quarter`` of
                               weight word ``k`` of the model
========  ===========  ======  =================================================

Weight word ``k`` (0 to 15) of a model is 64 bytes, read by the MLP in cycle
``k`` of a sample. Byte ``b`` holds:

* for ``b`` < 40: ``w1[2k + b / 20][b % 20]``;
* for 40 <= ``b`` < 48: ``w2[k / 4][8 * (k % 4) + (b - 40)]``;
* for ``b`` >= 48: unused, loaded as 0.

A beat to an index beyond the target's last is accepted and discarded, and
so is every beat while ``LOAD_TARGET`` is 3. The index advances either way.
The SRAMs have no write mask, so weight beats are written in pairs: the two
quarters of a 32-byte half arrive in order, even quarter first, and the odd
quarter writes both. An odd quarter is paired with the last weight beat
written before it if that beat is the even quarter of the same half, whatever
beats of other targets and register writes came between (a write of
``LOAD_ADDR`` to the odd index included). Otherwise it is discarded.

When beats are accepted
~~~~~~~~~~~~~~~~~~~~~~~

Rays carry the live model of the moment of dispatch, so the two models' weights
can be in use at once. A beat is held (``load_ready`` low) until it can be
written without changing a pixel:

* hash and occupancy beats: while ``CTRL.run`` is 0 and ``STATUS.idle`` is 1;
* weight beats of the model that ``MODEL.live`` does not name: while
  ``STATUS.drained`` is 1, or while the engine is paused and idle;
* weight beats of the live model: while the engine is paused and idle.

``load_ready`` is also low during either reset and until the configuration
has reached the cores after it. A ray dispatched after a beat is taken sees
that beat. An occupancy write also clears the cores' cached occupancy word, so
a later ray sees the new grid.

Registers
---------

Registers are 32 bits at word addresses. ``pready`` is always 1, so every
access takes two ``pclk`` cycles. Reserved bits read 0 and ignore writes.
Unlisted addresses read 0 and ignore writes, without an error.

=======  ==============  ====  =============================================================
addr     name            kind  bits
=======  ==============  ====  =============================================================
0x000    ID              RO    0x524D4501
0x004    CTRL            RW    [0] run: dispatch enabled (reset 0)
0x008    STEP            RW    [3:0] shift of the step vector (reset 0)
0x00C    MODEL           RW    [0] live: model stamped on newly dispatched rays (reset 0)
0x010    LOAD_TARGET     RW    [1:0] target of the next beats (reset 0)
0x014    LOAD_ADDR       RW    [12:0] beat index of the next beat (reset 0)
0x018    STATUS          RO    [0] cores out of reset, [1] idle, [2] drained, [3] paused
0x01C    RAY_COUNT       RO    rays accepted since ``rst_n``
0x020    PIXEL_COUNT     RO    pixels sent since ``rst_n``
0x040    SAMPLES0..3     RO    composited samples of core 0 to 3 (at 0x040, 0x044, 0x048, 0x04C)
0x050    DROPS0..3       RO    dropped samples of core 0 to 3 (at 0x050 to 0x05C)
=======  ==============  ====  =============================================================

``STATUS.idle`` is 1 when every dispatched ray has returned its pixel to the
reorder buffer. ``STATUS.drained`` is 1 when no ray of the model that
``MODEL.live`` does not name is in a core. ``STATUS.paused`` is 1 when the
core domain sees ``CTRL.run`` at 0. The counters wrap at 2\ :sup:`32`.
``paddr[1:0]`` is ignored.

A new ``STEP`` value reaches the cores only while ``STATUS.idle`` is 1 (or
during a reset), so a ray never changes its step while it marches. A write of
``STEP`` with rays in flight takes effect once the engine is idle. A write of
``LOAD_TARGET`` = 1 also clears the cores' cached occupancy word.

The writable registers live in the ``pclk`` domain, and the core domain holds
a copy. A write reaches the copy within 8 ``pclk`` cycles. Status and counters
are sampled in the core domain and reach the registers within 8 ``pclk``
cycles, so a read can be that old. Right after ``presetn`` alone the copy
is older (see Resets). A write to ``MODEL`` changes the model of
rays dispatched after the copy is updated, and never a ray already dispatched.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized into both domains. Every flop is reset synchronously inside the
block.

``rst_n`` alone clears the core domain: the ray queue, dispatch, the reorder
buffer, all four cores with every ray in flight, the load index, a waiting
even weight quarter and the counters. Rays and pixels in flight are lost, and
so are load beats taken at the last two edges at which the load port takes a
transfer (edges 4 and 5 in the table below). A beat taken earlier is written
to all four cores. The APB registers keep their values. When ``rst_n`` ends,
the APB side sends its whole configuration again, and ``ray_ready`` and
``load_ready`` stay low until all four cores are out of reset and the
configuration has reached them. While the core domain is in reset, as seen
from ``pclk``, or until the resent configuration has been acknowledged and a
fresh status copy has arrived (about five APB accesses), an APB access to any
register but ``ID`` completes with ``pslverr`` = 1 and has no effect. In this window unlisted addresses also give ``pslverr``.

``presetn`` alone returns the APB registers to their reset values and clears
both ends of every crossing between the domains. The core domain's copy of the
configuration returns to its reset values too, so dispatch pauses, and
``ray_ready`` and ``load_ready`` are low until the default configuration has
arrived again. Rays already in the cores finish, and their pixels leave as
usual. The ray queue, the load index, a waiting even weight quarter and the
counters keep their contents. A beat still offered on the load port when the
ports reopen is taken then and written with the default configuration, to
the hash table at the kept index. An access whose setup phase falls while the
end of ``presetn`` is still being synchronized (up to 4 ``pclk`` cycles after the
pin rises) completes with ``pslverr`` = 1 and has no effect.

The status copy is held while the crossing is in reset, because the other
end may be taking it in that cycle. Until the first copy after ``presetn``
has arrived, 8 ``pclk`` cycles after the pin rises at the latest, ``STATUS``
and the counters read as they stood when ``presetn`` fell. That copy is at
most 8 ``pclk`` cycles older than the fall and holds no event later than 4
``clk`` cycles after it, when the core domain sees the fall. Pixels that
leave during ``presetn`` are counted, and appear with the first new copy.

The loaded memories keep their contents through either reset. No port
accepts a transfer while the logic behind it is in reset. The table gives the
last rising edge of ``clk`` at which a port can still take a transfer, counting
the first edge after the pin falls as edge 1, or one edge later where the
synchronizer takes the fall an edge late. From the next edge on, the port
takes nothing until the reset has ended and, for the ray and load ports, the
configuration has arrived.

===========  ======================  ===========================================
reset        ray and load ports      pixel port
===========  ======================  ===========================================
``rst_n``    edge 5                  edge 6; ``pix_valid`` is 0 from then on
                                     until the reset ends
``presetn``  edge 4                  not affected
===========  ======================  ===========================================

===========  ==============================================================
reset        minimum length
===========  ==============================================================
``rst_n``    6 ``pclk`` cycles (60 ns), while ``pclk`` and ``clk`` run
``presetn``  6 ``pclk`` cycles (60 ns), while ``pclk`` and ``clk`` run
===========  ==============================================================

The ``pclk`` end of each crossing is cleared at the fifth ``pclk`` edge after
the fall (three synchronizer stages, a registered reset and the clearing
edge), or the sixth where the synchronizer takes the fall late. The ``clk``
end leaves its reset a few ``clk`` cycles after the rise, so a shorter pulse
can let it take a stale request from the ``pclk`` end. The length also covers
the round trip in which the top sees all four cores enter reset. A reset may
start in any cycle, in particular in the middle of a transfer between the
domains.

Where requests meet
-------------------

Whenever two requests can reach one resource in one cycle, the outcome is
fixed as follows, or the order is free and the results do not depend on it.

=====================================  ===========================================================
meeting                                outcome
=====================================  ===========================================================
ray push and prefetch read of the      the push wins unless the prefetch buffer is empty; no ray
ray-queue SRAM                         is lost or reordered
core write and in-order read of one    the write wins and the read waits a cycle; pixel order is
reorder-buffer bank                    unchanged
two cores writing reorder entries      one is chosen round robin, the others wait; order is free
two encoder ports on one hash bank     the bank serves the oldest request, then the lower port,
                                       among ports not yet served that cycle; order is free,
                                       since a feature sum does not depend on it
weight write and MLP weight read       the write takes the cycle and the read waits; the rows
                                       written are never those being read (see model load)
read and write of one ray in the       the read sees the written value through a bypass, so
two-port compositor SRAM               samples of one ray compose in order
APB access during ``rst_n``            ``pslverr`` = 1, no effect (``ID`` reads normally)
load beat while rendering              held as in "When beats are accepted"
``MODEL`` write with rays in flight    rays already dispatched keep their model; each pixel is
                                       rendered wholly with one model
stop request and end of a ray's slot   the stop request is cleared when the slot retires, so it
                                       never ends a later ray in the same slot
=====================================  ===========================================================

Core ports (``rme_core``)
-------------------------

The core has one clock. ``rst_n`` is synchronous and comes from the top's
registers. Every input is registered on entry and every output comes from a
register, so no path runs through a core port.

==================  ====  =====  ===============================================
port                dir   width  meaning
==================  ====  =====  ===============================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low
``ray_valid``       in    1      ray transfer valid
``ray_data``        in    64     half a descriptor: bits 63:0, then 127:64
``ray_half``        in    1      0 for the first transfer, 1 for the second
``ray_tag``         in    9      reorder tag, with both halves
``ray_model``       in    1      model bit, with both halves
``ray_credit``      out   1      one transfer's buffer space freed
``load_valid``      in    1      load transfer valid
``load_data``       in    64     half a beat: bits 63:0, then 127:64
``load_addr``       in    16     ``{target[1:0], beat[12:0], half}``
``load_credit``     out   1      one transfer's buffer space freed
``pix_valid``       out   1      pixel transfer valid
``pix_data``        out   64     pixel word
``pix_tag``         out   9      the ray's reorder tag
``pix_model``       out   1      the ray's model bit
``pix_credit``      in    1      one pixel's buffer space freed at the top
``cfg_step_shift``  in    4      ``STEP.shift``, held static while rays march
``cfg_occ_clear``   in    1      a one-cycle pulse that clears the cached occupancy word
``stat_ready``      out   1      the core is out of reset
``stat_idle``       out   1      no ray in the core and its buffers are empty
``stat_sample``     out   1      one sample composited in this cycle
``stat_drop``       out   1      one sample dropped in this cycle
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      test mode
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
==================  ====  =====  ===============================================

The three links are credit-based. A sender starts with 8 credits after reset,
spends one on each transfer and gets one back for each credit pulse. Each
receiver buffers 8 transfers, which covers the round trip of registers on both
sides of the boundary and one added stage at the top. A ray takes two
transfers and its slot is taken when its second half leaves the buffer; a
load beat takes two, and a pixel one. The core returns a ray credit only when
a slot is free to take the next ray, so the top dispatches a ray to a core
only when it holds two credits.
