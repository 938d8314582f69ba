R3: first routed core
=====================

The R2 core (263 x 175 um) was taken through the clock tree, timing repair,
routing, fill, GDS and the ECO rounds. The first pass reached detailed
routing with setup WNS +5.3 ps at SS and hold +12.4 ps (SS) and +9.8 ps (FF)
in the flow's timer, but several problems showed on the way and were fixed
in the stage scripts:

* An SRAM clock pin is 25 fF. Hung on a register leaf it pushed the clock
  slew to 88 to 149 ps, over the grade's 45 ps. Each SRAM now gets its own
  BUFx12 on the parent net beside the nearest register leaf buffer.
* Hold into the SRAMs at FF was -19.6 ps (TNS -3,265 ps). The stages before
  routing now repair SS and FF together; the ECO rounds time SS alone, one
  corner a session, as sign-off does.
* The floorplan's M6 ``clk`` pin was 0.192 um tall and off the track, which
  left three router markers (min area, right-way-on-grid) that could not be
  cleared. The clock-tree stage redraws it 0.16 um tall on the M6 track.
* Two gcell edges overflowed on M4 and M6 at the north edge; the M4-M7
  global-route adjustment went from 0.15 to 0.10.
* An ICGx1 driving a BUFx16f root went over 45 ps; the gated roots use BUFx12.

The trunk report counted 384 trunk nets with 4.3 mm on M5 and 5.4 mm on M6
and no piece below M5 longer than 2 um.
