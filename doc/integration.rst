Integration notes
=================

Seafloor-PPMRX sits between the SPAD time-to-digital front end and the host
MCU of the modem. These notes are for the board and firmware engineers who
connect it.

Board
-----

* Core supply 1.2 V on the ten core supply pads, I/O supply 3.3 V on the
  sixteen I/O supply pads. Every supply pad must be bonded.
* ``scan_en`` and ``test_mode`` are tied low on the board. They are for the
  production tester only.
* The three reserved pads on the south edge, next to the empty corner, are
  left unconnected. They are kept for the SPAD bias regulator of a later
  revision.
* The southeast corner of the die holds no logic, so a later analog block
  can be placed there without moving the core.

Clocks
------

* ``clk`` (118 MHz) must run whenever the die is used. The event clock may
  start before or after it: the intake accepts events only once the core
  side is out of reset.
* ``evt_clk`` (100 MHz) is forwarded by the front end and must be the
  reference of its time stamps, 40 units of 250 ps a cycle.
* ``spi_sclk`` runs only during frames, at up to 20 MHz.
* ``out_clk`` is forwarded by the die at 59 MHz. The host samples the output
  port on its rising edge.

Bring-up
--------

1. Hold ``rst_n`` low for at least 50 ns with both clocks running.
2. After ``rst_n`` rises, raise ``spi_cs_n`` (it is high at rest) before the
   first frame, so the SPI logic leaves its clear state.
3. Write ``NEXT_MODE`` with the transmitter's starting mode and arm it with
   ``APPLY_ARM``. While unlocked it applies at the next slot boundary.
4. Set ``ITER_MAX``, ``DEAD_TIME``, ``SYNC``, ``HIST_WINDOW`` and
   ``IRQ_MASK`` as needed, then write ``CONTROL.RUN``.
5. After one histogram window the estimates are valid and the marker search
   starts. ``lock`` rises at the end of the first marker found.

Changing mode
-------------

The die never changes order or slot width by itself, because the
transmitter would not follow. When ``REC_MODE`` differs from ``MODE`` the
die raises the recommended-mode interrupt. The firmware agrees a frame
number with the far end over the uplink, then writes ``NEXT_MODE``,
``APPLY_AT`` (in the numbering of ``FRAME``) and ``APPLY_ARM``. Both ends
switch at the first slot of that frame.

Output port
-----------

The port has no flow control. The host must take every byte at the
``out_clk`` rate while ``out_valid`` is high, 127 bytes a codeword, and may
use ``out_frame`` to find codeword starts. The die holds up to eight
decoded codewords, so a host that reads in bursts must read at least one
codeword in each codeword time of the link.

Memory BIST
-----------

Write ``BIST_CONTROL`` bit 0. The test takes about 6,000 core cycles, stops
reception for its length and raises the BIST-done interrupt at the end.
``BIST_STATUS`` then gives a fail bit for each macro. Reception starts again
by itself, beginning with a new search for lock.
