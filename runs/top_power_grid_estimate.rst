Top-level power grid and its static drop
=========================================

The top's grid has two jobs. TopMetal2 straps run east-west over the whole L and cross the
partitions' full-height TopMetal1 supply pins, so each pin is fed every strap pitch along its
length. TopMetal1 straps of the top, in the hub, the two channels and the strips, carry current
north and south where there is no partition, and take the Metal1 rails of the top's rows up to
TopMetal2. Each rail enters at six TopMetal2 taps, VDD at a sixth, a half and five sixths of the
south and of the west edge, and VSS 50 um east (south edge) or north (west edge) of its VDD tap.

Grid
----

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch per net
     - Sheet resistance of the net
   * - TopMetal2
     - east-west straps over the whole L, VDD and VSS alternating 20 um apart
     - 12 um
     - 40 um
     - 0.0145 x 40 / 12 = 0.048 ohm/sq
   * - TopMetal1 (top)
     - north-south pairs in the hub and strips, one pair in each channel
     - 12 um, pair gap 6 um
     - 49.40 um (the partition pitch over 35)
     - 0.021 x 49.4 / 12 = 0.086 ohm/sq
   * - TopMetal1 (partition pins, now)
     - full-height supply pins
     - 4 um
     - 75.6 um
     - 0.021 x 75.6 / 4 = 0.397 ohm/sq
   * - TopMetal1 (partition pins, proposed)
     - full-height supply pins
     - 10 um
     - 50.4 um
     - 0.021 x 50.4 / 10 = 0.106 ohm/sq

Sheet resistances are the technology LEF's (TopMetal1 0.021, TopMetal2 0.0145 ohm per square,
TopVia2 2.2 ohm per cut). A TopVia2 array where a 12 um strap crosses a 10 um pin has 6 x 5 cuts
(0.9 um cuts at 1.96 um pitch), 0.073 ohm; on a 4 um pin it has 6 x 2 cuts, 0.18 ohm. TopMetal2
covers 60% of the area and the top's TopMetal1 49% of the hub, inside the layers' 25 to 70%
density window.

Load
----

BIST draws about 190 mW, so each rail carries 190 / 1.2 = 158 mA. We take 45 mW (37.5 mA) for
each partition and the rest, about 10 mW, for the top's own cells. The budget of the top's grid is
0.8% of 1.2 V, 9.6 mV per rail.

Estimate
--------

Over a partition, current runs east-west in TopMetal2 (R\ :sub:`x` = 0.048 ohm/sq) and
north-south in the partition's TopMetal1 pins (R\ :sub:`y`). Scaling y by
sqrt(R\ :sub:`x` / R\ :sub:`y`) turns this into a plain sheet of sqrt(R\ :sub:`x` R\ :sub:`y`).
A south partition is fed from one tap in the middle of its south edge. We treat it as a half disk
of the same scaled area, radius R, loaded evenly and fed at its centre, where the drop is

   dV = I / pi x sqrt(R\ :sub:`x` R\ :sub:`y`) x (ln(R / r0) - 1/2)

with r0 half the pin pitch, since the tap's strap reaches the first pins there.

With the proposed pins (10 um at 50.4 um) the sheet is sqrt(0.048 x 0.106) = 0.072 ohm/sq, the
scaled partition is 1689 x 1133 um and R = 1104 um. For u_car3:

- spreading: 37.5 mA / pi x 0.072 x (ln(1104 / 25) - 0.5) = 2.8 mV;
- the tap's own strap, half the current over 25 um of 12 um TopMetal2: 18.75 mA x 0.030 ohm =
  0.6 mV;
- the first four via arrays by the tap, 9.4 mA each through 0.073 ohm: 0.7 mV.

That is 4.1 mV (0.34%).

u_car0 is the worst case, because neither of its VDD taps lies on a strap that crosses it: the
one at half the west edge feeds the hub's top strap, the one at five sixths the strip north of the
partition. Half of its current takes each way:

- spreading from the hub tap into the hub (sheet sqrt(0.048 x 0.086) = 0.065 ohm/sq, 23 mA with
  the hub's own cells, r0 = 25 um, R = 450 um): 1.1 mV;
- east along the hub to the strip, 1700 um of a 896 um wide sheet at 0.048 ohm/sq: 0.092 ohm x
  19 mA = 1.7 mV;
- north in the strip's TopMetal1 to the middle of the partition, 840 um of a 867 um wide sheet at
  0.086 ohm/sq: 0.084 ohm x 19 mA = 1.6 mV;
- west along the partition's own TopMetal2 straps, fed at their east ends and loaded evenly:
  0.048 x 1689 / 1678 / 2 x 37.5 mA = 0.9 mV.

That is 5.3 mV (0.44%), within the budget of 9.6 mV.

With the present pins (4 um at 75.6 um) the sheet over a partition is sqrt(0.048 x 0.397) =
0.138 ohm/sq, and the same sums give about 4.2 mV of spreading, 0.9 mV in the tap's strap and
1.7 mV in the four via arrays by the tap, 6.8 mV in all for u_car3. The estimate leaves out that
a narrow pin carries the current of one via column far along its length before the next strap
takes a share, so it reads low for narrow pins, as the analysis below shows.

Analysis
--------

The grid analysis of the layout tool (static, typical corner, 45 mW on each partition, default
activity for the top's cells, the six taps as 12 um sources) gives:

.. list-table::
   :header-rows: 1

   * - Partition supply pins on TopMetal1
     - Worst VDD drop
     - Worst VSS drop
     - Worst place
   * - 4 um at 75.6 um (present)
     - 16.5 mV (1.38%)
     - 15.1 mV (1.26%)
     - u_car0; the south row 11.8 to 12.4 mV
   * - 15 um at 75.6 um
     - 8.3 mV (0.69%)
     - 6.1 mV (0.51%)
     - u_car0; the south row 4.3 to 4.8 mV
   * - 10 um at 50.4 um
     - 6.4 mV (0.53%)
     - 4.5 mV (0.37%)
     - u_car0; the south row 3.4 to 3.8 mV
   * - 15 um at 50.4 um
     - 5.9 mV (0.49%)
     - 3.9 mV (0.33%)
     - u_car0; the south row 2.8 to 3.1 mV

The top's own straps move the result little: with the present pins, TopMetal2 at 10, 12 or 14 um
on the 40 um pitch, or finer meshes of 9 um at 30 um and 6 um at 20 um, changed the worse rail's
drop by less than 10%. The
partitions' north-south conduction decides it, since over three quarters of the L the
partitions' TopMetal1 is the only north-south metal. With pins of 10 um at 50.4 um the top stays
under its 0.8% with 3.2 mV to spare. These figures rest on the partitions' abstract views and an
assumed 45 mW each; they are estimates until the BIST run gives the power.

Decision
--------

The partition's TopMetal1 supply straps, which are its supply pins, went from 4 um at 75.6 um to
10 um at 50.4 um. The analysis above was run on the placed top with the partitions' abstract views
before sign-off had a power figure, so the drops are estimates. Sign-off's own IR check has not run
on either level yet.
