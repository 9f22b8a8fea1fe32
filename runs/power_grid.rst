Top power grid and bump pitch
=============================

Sign-off's IR analysis of the top was fed at bump pads on M9 (``power.sources``, written by ``flow/bumps.py``) with
each slice drawing 81.9 mW, its own sign-off's power, and the PLL 4.2 mW. The top alone draws about 19.6 mW, so the
whole die takes 347 mW, 3.6 W/mm². Each run below is a power and IR run of sign-off on the layout named.

.. list-table:: Worst static drop of the top, percent of 0.7 V
   :header-rows: 1

   * - Top grid (M7, M8, M9 width and pitch in µm)
     - Bump pitch
     - VDD
     - VSS
     - PLL pins (VDD, VSS)
   * - 0.544/10.8, 1.6/21.6, 1.6/21.6
     - 43.2
     - 12.3
     - 9.1
     - 1.22, 3.11
   * - 0.544/10.8, 2.0/6.0, 2.0/6.0
     - 40
     - 6.7
     - 6.2
     - 0.87, 0.47
   * - 0.544/10.8, 2.0/6.0, 2.0/6.0
     - 30
     - 6.2
     - 6.2
     -
   * - 0.544/5.4, 2.0/6.0, 2.0/6.0
     - 40
     - 3.2
     - 3.6
     -
   * - 0.544/2.7, 2.0/6.0, 2.0/6.0
     - 40
     - 2.7
     - 2.5
     -
   * - 0.544/2.7, 2.0/6.0, 2.0/6.0
     - 30
     - 2.1
     - 2.7
     -

Sign-off draws a hardened block's current at its centre on each of its supply pin rows, so all of a slice row's
9 mA leaves through the top's M7 straps nearest the slice's centre line, along 0.288 µm of the slice's M6 pin. The
worst node is always that point of a slice, and the slices whose centre fell between two M7 straps read about twice
the drop of the others. Closer M7 straps (10.8 to 2.7 µm, the widest that the M7 width table allows) and M8 and M9
straps of 2 µm at a 6 µm pitch (8 µm exceeds the layers' 2 µm width limit, and 1 µm at 3 µm left 177 spacing markers
on M8) took the drop from 12.3% to 2.7%, and the PLL's pins from 3.1% to under 1%. The bump pitch moves the
figure by less than a point between 30 and 43.2 µm, and not in one direction.

The pitch is kept at 40 µm, the finest that leaves 24 µm between pads of the same rail. The top's share of 2% is
missed, and with the slice's own 0.97% the sum misses 3% too. Both stand as open items.
