.. ==========================================================================
.. metal_gaps.rst
.. Metal gaps that the sign-off windows and deck miss
.. ==========================================================================

=====================================
Metal gaps outside the sign-off deck
=====================================

1 Faults
--------

The final GDS of group-384b breaks the kit's spacing rules at places that
the sign-off run did not report: M1 gaps under 18 nm (M1.S.1) at (75.731,
108.738) and (114.363, 156.500) um, M3 gaps under 18 nm (M3.S.1) at (7.892,
110.142), (2.513, 143.640), (115.857, 139.344), (107.253, 166.452) and
(105.489, 151.764) um, an M5 bend (M5.AUX.3) at (105.192, 101.877) um and
an M6 vertical gap under 32 nm (M6.S.1) at (115.808, 159.424) um.

Two things hide them. The sign-off command runs the flow's KLayout deck on
a sample of the die's 10 um windows (103 of 513), and other windows are
drawn only with ``--seed``. The deck itself drops gaps: its M1 to M3
spacing rules keep a marker only where it touches no edge of 36 nm or
less (M1.S.1, M2.S.1, M3.S.1), and the rules for shorter edges keep one
only where it touches no longer edge, so a gap between a wire's side and a
line end, a jog or a via pad is never reported. M4 to M7 are measured by
projection only, so a gap between two corners is not reported either::

    m3.space(18.nm).polygons.not_interacting(m3.edges.with_length(0..36.nm)).output("M3.S.1", ...)
    m6.space(32.nm, projection).edges.with_angle(0).output("M6.S.1", ...)

The technology LEF gives the router each of these spacings (``SPACING
0.018`` on M1 to M3, ``0.024`` on M4 and M5, ``0.032`` on M6 and M7) and
``LEF58_RECTONLY`` with ``LEF58_RIGHTWAYONGRIDONLY`` on M5, so every fault
above is one of the router's own remaining violations. The route of
group-384b ends after its fourth pass with 27,066 of them
(runs/group_flags.rst section 7).

2 Metal gap check
-----------------

scripts/check_metal_gaps.py (``make check-metal-gaps``, part of ``make
signoff-checks``) reads the final GDS hierarchically and measures every
gap on M1 to M7 over the whole die, in any direction and at any edge
length, against the smallest spacing of the layer (18 nm on M1 to M3,
24 nm on M4 and M5, 32 nm on M6 and M7). Every gap it finds breaks a rule
of the kit. It does not judge gaps of 18 to 31 nm at short edges, which
rules S.2 to S.5 of M1 to M3 also forbid, nor bends.

CI runs it on tests/cases/metal_gaps.txt, whose four gaps (one M1 gap at a
20 nm stub that the deck drops, one M3 line end, one M4 corner pair and one
M6 side pair) it must find exactly, next to three pairs that meet the
spacing. On the flow's stock gcd block for ASAP7 (M1 to M6 used) it found
no gap.

3 Repeat of group-384b
----------------------

The build folder was lost with the machine, so run group-384c repeated
``make final`` of the committed flow from an empty build folder, at
commit fdbc948 (the flow of 27fda82), with 8 threads and 12 for the
detailed route. Every stage gave group-384b's figures: 117 overflow and
2,064,848 um at the first global route, and 140,738, 69,713, 71,350 and
27,066 violations after the four route passes. The route picture drawn
from its GDS is byte for byte runs/sqs_route_group_384.png. Its sign-off
figures are therefore taken as group-384b's, and no full sign-off run was
made on it.

4 Results
---------

The gap check on the final GDS of group-384c
(build/metal_gaps/metal_gaps.txt)::

    Layer   Spacing    Gaps  Smallest, first places (um)
    M1        18 nm      50  9.0 nm (75.731, 108.737); (89.055, 115.120); (89.091, 115.120); (93.916, 113.031); (99.100, 111.141); (99.135, 111.141); (101.403, 155.350); (102.448, 113.300); (102.483, 113.300); (102.880, 154.881)
    M2        18 nm     725  8.0 nm (7.731, 75.483); (10.287, 96.201); (12.663, 101.673); (13.023, 96.507); (13.239, 96.741); (13.455, 97.821); (13.707, 96.345); (13.995, 97.893); (15.232, 103.059); (15.363, 96.039)
    M3        18 nm    1400  2.0 nm (2.513, 143.640); (7.886, 110.142); (7.913, 147.420); (11.421, 100.539); (11.853, 95.940); (12.249, 96.219); (12.357, 96.255); (12.393, 98.955); (12.429, 100.377); (12.753, 96.453)
    M4        24 nm     385  2.0 nm (7.893, 110.142); (12.324, 96.348); (12.756, 99.180); (13.770, 101.532); (22.497, 98.748); (22.986, 96.732); (23.892, 98.604); (24.009, 93.978); (24.060, 60.462); (24.060, 140.382)
    M5        24 nm     110  2.0 nm (12.060, 96.948); (13.980, 96.176); (14.076, 96.948); (15.228, 95.988); (20.556, 96.894); (20.940, 98.924); (39.564, 135.344); (64.332, 98.772); (71.724, 98.724); (84.636, 139.120)
    M6        32 nm      44  2.0 nm (88.688, 141.776); (99.568, 166.864); (99.948, 92.368); (104.496, 112.848); (104.532, 170.832); (104.772, 101.584); (105.264, 151.056); (105.584, 104.592); (105.695, 174.288); (105.720, 100.944)
    M7        32 nm       6  10.0 nm (99.536, 166.576); (99.792, 139.184); (105.360, 168.688); (109.520, 102.576); (110.224, 151.344); (115.408, 157.296)
    total 2720 gaps below the layer's smallest spacing

A window of 0.6 um around each place of section 1, read from the same GDS
with KLayout's Python module, held the fault at every one:

============ =================== ==========================================
Rule         Place (um)          Found
============ =================== ==========================================
M1.S.1       75.731, 108.738     9 nm gap
M1.S.1       114.363, 156.500    17 nm gaps, two
M3.S.1       7.892, 110.142      2 nm gap
M3.S.1       2.513, 143.640      15 nm gap
M3.S.1       115.857, 139.344    14 nm gap, and 3 nm at 116.099, 139.590
M3.S.1       107.253, 166.452    14 nm gap
M3.S.1       105.489, 151.764    14 nm gap
M5.AUX.3     105.192, 101.877    concave corners at 101.877 and 101.987
M6.S.1       115.808, 159.424    7 nm gap, also by projection
============ =================== ==========================================

``signoff run --only drc --seed 2`` on group-384c read another 103 of the
513 windows and found 1,243 markers in 15 rules that stock blocks do not
break (M4.S.2 530, M5.S.2 166, M4.S.1 147, M4.AUX.3 134, V4.S.1-2-3 122,
M6.S.2 50, V5.S.1-2-3 27, V6.S.1-2-3 23, V3.S.2 19, M7.S.2 8, V3.S.1 6,
V3.W.1 5, M3.W.1 2, M5.AUX.3 2 and M6.S.1 2), against 818 in 14 rules at
the default draw. It reports the M5 bend at (105.19, 101.88) um, but none
of the M1 and M3 gaps, which touch short edges.

Most gaps lie in the arbiter band and the column of the global route's
overflow (x 100 to 120 um), and along the west edge, where the staging
inputs enter. They are misses of the layout, listed in signoff/pending
under ``metal_gaps`` and in the drc row.

5 Not done
----------

- The faults are not mended in this layout. The cause is the route
  ending after its fourth pass with violations still falling. A probe
  with passes up to 6 (runs/group_flags.rst section 9) halved the short
  markers; the committed route of 10 passes (``DETAILED_ROUTE_END_ITERATION
  = 9``) ran later as pass9-384a (section 6).
- The layout was not signed off again as a whole.
- The check does not judge the short-edge rules S.2 to S.5 of M1 to M3
  (25 to 31 nm) or bends, and was not run on any other layout.

6 Later layout
--------------

The layout of the current RTL, pass9-384a, ends the detailed route after
its tenth pass; its gaps, and what remains at the places of section 1,
are given in runs/route_passes.rst section 6.
