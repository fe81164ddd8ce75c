=======
Control
=======

1. Design
=========

The control unit (u_control) owns the block's two resets, the symbol strobe, the
register ring node and every crossing between ``clk`` and ``ring_clk``. The
configuration registers live in the ring domain, so a core reset keeps them. The
core works on its own copy, which the ring publishes through a request and
acknowledge handshake and the core applies at the next strobe. Pilot descriptors
reach the Kalman engine over a second handshake, and the status vectors of the
other units reach the ring over a third. Only plain two-flop and three-flop
synchronizers cross between the domains, and every bus that crosses is held
stable by its source while the receiving side captures it.

The unit contains the modules given in the next table.

================== ================== ===========================================
Module             Instance           Function
================== ================== ===========================================
tororo_control     u_control          Resets, strobe, core side of the crossings
tororo_ring        u_control/u_ring   Ring node, register file, ring side of the
                                      crossings
tororo_reset_sync  u_core_reset_sync  Staged reset synchronizer of ``clk``
tororo_reset_sync  u_ring_reset_sync  Staged reset synchronizer of ``ring_clk``
tororo_sync        u_*_sync           Level synchronizer
tororo_clock_gate  u_*_gate           Clock gate for the held banks
================== ================== ===========================================

2. Resets
=========

2.1 Synchronizer and staging
----------------------------

Each reset pin passes through three plain flops in its own domain, which
synchronize assertion as well as release because the scan flops have no
asynchronous reset. The clock must run while the pin is low. Two registered
signals follow the third flop. ``port_rst`` holds the port handshakes and the SRAM
enables, and ``rst`` holds all other logic. ``port_rst`` rises one cycle before
``rst`` and falls one cycle after it.

After a core reset the other units are not released with ``rst``. The unit holds
them in reset until the core's configuration copy has been reloaded from the ring,
and drives them with ``core_rst`` and ``core_port_rst``, staged in the same way.
Every unit's ``rst`` and ``port_rst`` ports take these two signals.

The timing is given in the next table, in rising edges of the reset's own clock
counted from the first edge after the pin changes.

=================================================== ==============================
Event                                               Edge
=================================================== ==============================
Pin falls, ``port_rst`` rises                       after the 4th
``*_tready``, ``*_tvalid``, ``ring_out_valid`` low  from the 5th
``rst`` rises                                       after the 5th
Logic held in reset                                 from the 6th
Pin rises, ``rst`` falls                            after the 4th
``port_rst`` falls                                  after the 5th
Core only: ``core_rst`` falls, units released       once the reload is applied
Core only: ``core_port_rst`` falls                  one edge after ``core_rst``
=================================================== ==============================

A transfer that completes at or before the 5th edge after the pin falls is
discarded with the rest of the state. The unit asks the ring for the reload only
once ``rst`` has fallen, and it takes as the reload only a bank whose publication
began after that (section 5). The reload therefore carries the values that the
ring holds at the release, including those written during the reset. It takes at
most 6 ``ring_clk`` periods after ``rst`` falls when the ring is out of reset and
no frame or publication is passing, and at most 7 with a publication under way
(interface datasheet, section 6). A frame that is passing delays the reload until
its last word, and frames that follow it do not. A frame whose header enters
within one ``clk`` period after ``rst`` falls can be taken as passing. A
publication that began before the release is acknowledged and then published
again. While the ring is in reset the core units stay in reset.

2.2 Minimum lengths
-------------------

The minimum length of each reset is given in the next table. It covers the three
synchronizer flops, the two staging registers and one edge of margin for a pin
that changes near a clock edge. None of the crossings needs a reset to overlap the
other clock, because every handshake signal is a level that survives the reset
of the other side.

=================================== ===========================================
Reset                               Minimum length
=================================== ===========================================
``rst_n`` alone                     5 periods of ``clk`` (4.4 ns)
``ring_rst_n`` alone                5 periods of ``ring_clk`` (50 ns)
Both, and at power-up               Each as above, and ``rst_n`` rises at least
                                    2 ``ring_clk`` periods after ``ring_rst_n``
=================================== ===========================================

When both resets are applied and ``rst_n`` rises earlier than the table allows,
the core can leave reset on the configuration that was published before the ring
reset, or on an undefined one at power-up. It then takes the reset values at the
next strobe, as after a ring reset alone.

2.3 Effect of each reset
------------------------

What a reset of one domain alone does to the control unit is given in the next
table.

=============== ==================================================================
Reset           Effect
=============== ==================================================================
``rst_n``       Clears the strobe detector and the descriptor write to the
                engine, but not the acknowledges, so every handshake that is
                under way finishes in its four-phase order (section 8). Holds
                the other units in reset until the configuration copy is
                reloaded with the values that the ring reads back after the
                reset. A strobe edge during the reset is ignored, and a strobe
                held high through the reset gives no event. A descriptor write
                in progress is completed after the reset, and can then be
                written twice with the same data.
``ring_rst_n``  Returns the ring registers to their reset values and clears the
                descriptor staging registers and the refused-write flag. Words on
                the ring inside the node are lost. The reset values are published
                again, and the core applies them at the next strobe, keeping its
                previous values until then. A descriptor write that is still busy
                is either completed or dropped, so software writes it again.
=============== ==================================================================

3. Symbol strobe
================

``symbol_strobe`` passes through a three-flop synchronizer. A rising edge of the
synchronized level gives ``strobe_pulse``, one ``clk`` cycle long, about four cycles
after the edge at the pin. The strobe must stay high for at least four ``clk``
periods and low for at least four, so that every edge is seen exactly once.

4. Register ring
================

4.1 Frames
----------

The ring carries 16-bit words with a valid bit, from node to node of a daisy
chain of up to four blocks. A frame is one header word followed by one to eight
data words. The header fields are given in the next table.

====== ==================================================================
Bits   Field
====== ==================================================================
15:14  Node that the frame addresses, compared with ``ring_node_id``
13     1 for a write, 0 for a read
12:10  Number of data words minus one
9:6    Reserved, sent as zero and passed unchanged
5:0    Address of the first register
====== ==================================================================

The data words address consecutive registers from the header's address. The
address wraps from 0x3F to 0x00 within a frame. A write loads each data word into
its register. A read is sent with any value in its data words, and the addressed
node replaces each with the contents of its register. Headers, the data words of a
write, and frames for another node pass unchanged.

Every valid word is sampled into an input register and leaves through an output
register, so a word sampled on ``ring_in_data`` at one edge of ``ring_clk`` is
sampled by the next node two edges later. Cycles with ``ring_in_valid`` low may
fall between the words of a frame, and the node counts only valid words. Frames
may follow each other back to back. An unmapped address reads as zero and
ignores writes.

The node finds headers by counting words, so it has no way to find its place
again in a frame that a reset has cut. No word may reach ``ring_in_valid`` from
the time ``ring_rst_n`` falls until 6 ``ring_clk`` periods after it rises. The first
valid word after that is taken as a header.

4.2 Register map
----------------

The register map, with each register's address, access and reset value, is
given in the interface datasheet. The configuration registers drive the
``cfg_*`` inputs of the Kalman engine, whose chapter gives their scaling, and the
status registers show the ``*_status`` vectors of their units.

4.3 Control status
------------------

The fields of CONTROL_STATUS are given in the next table.

===== ================ ======= ===========================================================
Bit   Name             Access  Meaning
===== ================ ======= ===========================================================
0     desc_busy        R       A descriptor write is on its way to the state memory
1     cfg_publishing   R       Configuration written over the ring has not yet reached
                               the core's copy
8     desc_refused     R/W1C   Sticky. A descriptor register was written while
                               desc_busy was set. Writing 1 clears it.
===== ================ ======= ===========================================================

5. Configuration
================

The ring publishes its configuration registers after every frame that wrote one of
them, after its own reset, and whenever the core asks for a reload, which it does
after a core reset until the reload is applied. The registers that a frame writes
are committed together with its last word into a second bank (``cfg_commit``), so
a publication can start in any ``ring_clk`` cycle, inside a frame or between
frames, and still carries whole frames. One that starts with a frame's last word
takes that frame with it. The ring copies the committed bank into a held bank,
notes with it whether a frame was open and that frame's header count, and raises
a request level (``cfg_request``). The core captures the held bank into its
``next`` copy and raises its acknowledge, and the ring then lowers the request.
The next publication can start 6 ``ring_clk`` periods after the last, and a
frame committed meanwhile is published as soon as the handshake has closed.

The core applies ``next`` to the ``cfg_*`` outputs at the next ``strobe_pulse``,
or at once while the units wait in reset. Values written by a frame whose last
word enters the block at least 8 ``ring_clk`` periods before a rising edge of
``symbol_strobe`` are therefore in use from that strobe's event on, with the ring
busy and with an earlier publication under way (interface datasheet, section 4.3).
The ``cfg_*`` outputs change only at a ``strobe_pulse`` or while the units are in
reset.

The node steps a two-bit Gray-coded header count (``header_count``) at the
``ring_clk`` edge that samples each header. After a core reset the unit
synchronizes the count and samples it in the third cycle after ``rst`` fell
(``reload_count``), when every header that entered before the fall shows in it.
Two cycles later it raises the reload request (``cfg_reload``) and sends the
sample with it. While the request is up, the node holds back a publication as
long as a frame is open whose header count equals the sample, until a header with
another count has entered, because such a frame is passing and a bank taken
inside it would not count. A captured bank counts only under the conditions given
in the next table.

============================ ======================================================
Publication began with       Condition
============================ ======================================================
No frame open                ``cfg_request`` seen low from the second cycle after
                             ``rst`` fell (``cfg_armed``)
A frame open                 As above, and the frame's header count differs from
                             the sample, or ``cfg_request`` was seen low after the
                             count had changed from the sample
                             (``cfg_armed_header``)
============================ ======================================================

Either condition on an open frame shows that its header entered after the sample.
Headers are at least two ``ring_clk`` periods apart and the request of a counted
bank rose after the sample, so the count of an open frame can equal the sample
after four further headers only when the request was seen low in between. A bank
that does not count is acknowledged but not applied, and the ring publishes
again. Only a publication under way at the release, or one that the node starts
inside the passing frame before the request has reached it, is sent again in this
way.

6. Descriptor write
===================

A descriptor is written into DESC_DATA0 to DESC_DATA3, and the write of DESC_USER
starts its transfer to the state memory. The whole sequence fits one frame of six
words. desc_busy is set from the DESC_USER write until the Kalman engine has taken
the descriptor (``desc_wr_valid`` and ``desc_wr_ready`` both high) and the handshake
has closed, which is about 5 ``ring_clk`` periods after the engine takes it. A write
to any of the five descriptor registers while desc_busy is set is refused, leaves
the registers unchanged and sets desc_refused. Software reads desc_busy as clear
before it writes the next descriptor.

On the core side the descriptor is captured into registers that drive
``desc_wr_user`` and ``desc_wr_data``, and ``desc_wr_valid`` is held high until the
engine accepts it.

7. Status
=========

The ring requests a capture of the three status vectors without pause. The core
captures them into a held bank, and the ring copies that bank into the snapshot
that it reads. A change of a status vector is seen in its register within
12 ``ring_clk`` periods. The flags in the status vectors are sticky in their units
until a core reset. The captures go on through a core reset and take the units'
status as the reset clears it.

8. Crossings
============

Every crossing and its scheme are given in the next table. A held bank is stable
for at least two cycles of the receiving clock before its capture enable rises, so
a bound of one ``clk`` period on its data paths is enough.

====================================== ===================================== =================
Source                                 Destination                           Scheme
====================================== ===================================== =================
u_ring/cfg_request                     u_cfg_request_sync                    Synchronizer
u_ring/desc_request                    u_desc_request_sync                   Synchronizer
u_ring/status_request                  u_status_request_sync                 Synchronizer
u_ring/header_count (Gray)             u_header_count_sync                   Synchronizer
cfg_ack                                u_ring/u_cfg_ack_sync                 Synchronizer
cfg_reload                             u_ring/u_cfg_reload_sync              Synchronizer
reload_count (Gray)                    u_ring/u_reload_count_sync            Synchronizer
desc_ack                               u_ring/u_desc_ack_sync                Synchronizer
status_ack                             u_ring/u_status_ack_sync              Synchronizer
u_ring/cfg_held, cfg_held_open,        cfg_next, gate u_cfg_next_gate,       Held data
cfg_held_count                         and cfg_fresh
u_ring/desc_user, desc_data            desc_wr_user, desc_wr_data,           Held data
                                       gate u_desc_gate
status_held                            u_ring/status_snapshot,               Held data
                                       gate u_ring/u_status_gate
``symbol_strobe``                      u_strobe_sync (three flops)           Synchronizer
``rst_n``                              u_core_reset_sync                     Reset
``ring_rst_n``                         u_ring_reset_sync                     Reset
====================================== ===================================== =================

Names are relative to u_control. Every handshake is a level, so a reset of one
side can cause a repeated transfer but never a lost or forged one. The core reset
leaves ``cfg_ack``, ``desc_ack`` and ``status_ack`` alone. Each rises only at a
capture or transfer and falls only once its synchronized request is low, so the
four-phase order holds through a reset of either side. Each held bank changes only
when its transfer starts, at least two cycles of the receiving clock before it is
captured. The ring's reset holds every request low, which clears the acknowledges
at power-up.

The header count steps at most once in two ``ring_clk`` periods, one bit at a
time. Its sample (``reload_count``) changes only while the reload request is low
and settles two ``clk`` periods before the request rises. At a core reset that
comes while the ring still sees the old request, the sample can step in both bits
there, and the node then starts or holds back a publication that the core judges
by its own sample.

9. Wrappers
===========

Memories, clock gates and synchronizers are used only through the wrappers given
in the next table.

=================== ======================= ==============================================
Wrapper             Cell or macro           Notes
=================== ======================= ==============================================
tororo_ram_256x256  fakeram7_256x256        Instance u_macro. One-cycle read, and a read
                                            in the cycle of a write returns the old word.
tororo_ram_256x64   fakeram_256x64          As above
tororo_clock_gate   ICGx1_ASAP7_75t_R       Test enable on ``scan_en``
tororo_sync         plain flops             WIDTH bits, STAGES of 2 or more, no reset
tororo_reset_sync   plain flops             Three synchronizing flops, then the staging
=================== ======================= ==============================================

The five memories are instantiated in the top level. Their macros are
u_state_ram/u_macro, u_fwd_ram0/u_macro, u_fwd_ram1/u_macro, u_fwd_ram2/u_macro and
u_coef_ram/u_macro.
