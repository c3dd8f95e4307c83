Floorplan
=========

The shell sits in five fixed regions along the edges of the die, each next
to the bank of its pins, and each of its 11,133 cells is placed on the same
BEL in both images. One board qualification therefore covers both products.
The core is placed by nextpnr in every site that the shell leaves empty,
inside the regions as well as between them; in the short-hop image only the
fast stage of the phase tracker is kept in a core region of its own. The floorplan section of
the specification gives the reasons for each region and the rules for the
cells that the packer joins.

Die and regions
---------------

Coordinates are nextpnr tiles, with x from the left edge (0) to the right
edge (126) and y from the top edge (0) to the bottom edge (95). In the device
database the block RAM rows of the LFE5U-85F lie at y 22, 46, 70 and 82 and
the multiplier rows at y 10, 34 and 58. The regions are the rectangles of
``constraints/shell_regions.csv``, corners included. A shell cell takes the
region of its longest matching name prefix, and an entry ``prefix@clock``
takes only the flops of that clock and the LUTs that feed them.

The cell counts are those of the committed placement file, counted by the
BEL's place. The site counts are those of the region table in the floorplan
section of the specification.

======  ==========  ========  =====  =====  =====  ===  ===  ===========  ============  ===========
Region  x           y         Bank   LUTs   Flops  EBR  MUL  Distributed  LUT sites     Shell share
                                                                RAM                        of LUTs
======  ==========  ========  =====  =====  =====  ===  ===  ===========  ============  ===========
adc0    2 to 25     44 to 93  6      698    620    2    4    0            8,832         7.9 %
adc1    101 to 124  44 to 93  3      699    620    2    4    0            8,832         7.9 %
mac     2 to 35     2 to 24   7      1,677  1,048  11   0    8            5,712         29.4 %
sdram   36 to 98    2 to 24   0, 1   2,013  1,372  6    0    16           10,584        19.0 %
host    99 to 124   2 to 42   2      931    1,190  0    0    0            7,904         11.8 %
All                                  6,018  4,850  21   8    24           41,864        14.4 %
======  ==========  ========  =====  =====  =====  ===  ===  ===========  ============  ===========

The regions cover 41,864 of the device's 83,640 LUT sites, 109 of its 208
block RAMs and 81 of its 156 multipliers, and the shell uses a small part of
each. The core cannot do without those sites. The short-hop core needs 124
multipliers, so at least 49 of them sit inside the regions, and the core
alone would fill 81 % (long-hop) and 84 % (short-hop) of the LUT sites
outside the regions. No region therefore reserves its sites for the shell.

The other 212 shell cells are the 113 I/O buffers, 86 I/O logic cells (the
24 ADC input DDR cells, the 7 output DDR cells of RGMII and the SDRAM clock,
and the 55 SDRAM pin registers), the 10 global clock buffers, both PLLs and
one LUT outside the regions. The 39 inverters that nextpnr puts before the
tristate inputs of the bidirectional pins are named after their pins, not
after a shell unit, so they take no region and keep the BEL that the
shell-only image gave them. All but one sit beside their pins. The inverter
of ``adc0_sdio`` sits at X70/Y57 in the middle of the die. It passes a static
level to a pin that has no timing budget, so its place costs nothing, but a
new placement may move it.

Placement of both images
------------------------

.. image:: ../runs/img/release-short.png

The picture shows the short-hop image of the release runs at commit 0537092
on the committed seed 1, one dot per placed cell, drawn by
``scripts/place_picture.py``. The colours are those of the units in the
sign-off table: the ADC capture in red at the middle of the left and right
edges, the MAC in magenta at the upper left, the capture engine and SDRAM
controller in cyan along the top, the link monitors in purple at the upper
right, the slicer and deframer in orange along the top and the right edge,
the tracker in blue over the upper half from the left edge to the centre,
where it holds the fast-stage region (X30 to X75, Y20 to Y50, tile rows
counted from the top of the picture), the equalizer in yellow over the lower
left and the centre, the timing recovery in green over the lower half and
the right, and the core's other logic in grey. The floorplan section of the
specification shows the routed long-hop image, in which the shell is on the
same BELs.

Apart from the fast stage of the short-hop image (below), the core is not
constrained. Timing recovery, the largest core unit, fills
the lower half of the die between the two ADC regions, and the equalizer and
tracker sit above it around the multiplier rows. The link path reaches up to
the MAC and capture regions along the top.

Core region of the short-hop image
----------------------------------

``constraints/core_regions.csv`` names, per image, core regions in tiles
(corners included) and the name prefixes of the cells that stay inside
them. It holds one region: in the short-hop image every cell of
``core.equalizer.loop.fast.`` (the fast stage of the phase tracker with its
eight multipliers, 3,161 cells) stays within X30 to X75 and Y20 to Y50,
around the middle multiplier row. The short-hop image uses all 156
multipliers, so without the region the placer spread the fast-stage
multipliers from column 45 to 105 over all three multiplier rows, and the
paths from the measurement registers beside them to the stage's angle and
state logic crossed the die. The long-hop image has no core region.

The region step runs in the same pre-placement script, after the shell, in
every full-size run (``CORE_REGIONS`` and ``IMAGE`` in the environment). A
region whose prefix matches no cell of its image, or that takes a shell
cell, stops the run. The shell-only image that makes the placement file has
no core and runs without it.

Shell placement file
--------------------

``constraints/shell_placement.txt`` lists the BEL of every shell cell, with
packer-made carry cells named after the nearest named cell of their chain.
It is generated by ``make shell-placement`` and never edited by hand. The
target synthesizes the shell netlist, joins it with a registered stand-in for
``rx_core``, places and routes that shell-only image in the regions with the
short-hop constraints (the faster ADC clocks) on the committed seed 1, and
extracts the BEL of each shell cell with ``scripts/shell_floorplan.py
extract``. The target has no allow-fail option, so it fails when the
shell-only image misses a clock. The shell-only image of the committed file closes
``eth_clk`` at 175.9 MHz and every other clock with margin (run record of
the shell floorplan, regenerated placement). The placer gets each region one
tile inside its box, because the static placer was seen to legalize a
constrained cell one tile outside it, and the extract step checks the full
box. A second
run from the same netlist gives the same file.

Every place and route of an image passes ``--pre-place
scripts/shell_floorplan.py`` to nextpnr. The script constrains each shell
cell to its region and fixes it to its BEL from the file. A shell cell
without an entry, or an entry without a cell, stops the run before placement.
You must therefore run ``make shell-placement`` after every change that
touches the shell netlist or its I/O cells:

* a change of the shell RTL or of the shell synthesis script,
* a change of ``constraints/pins.csv``, since the I/O cells are in the file,
* a change of ``constraints/shell_regions.csv``.

``make test`` runs the same pre-placement on both packed images and stops
before placement (stages ``check-floorplan-long`` and
``check-floorplan-short``, about 20 seconds each), so a shell netlist that no
longer matches the file, a shell cell that cannot keep its slice because the
packer joined it to a core cell, or a core region that matches nothing fails
there rather than at the start of a layout run.

A change of the core alone needs no new placement. Only the BELs are fixed,
not the routing of the shell, so the shell's routed timing differs slightly
between images and seeds (``eth_clk`` 162.68 MHz long-hop and 160.98 MHz
short-hop on seed 1 of the release runs at 0537092).

Placement check
---------------

``make check-shell-placement``, a step of ``make release``, runs
``scripts/shell_floorplan.py compare``. It compares the shell cells of every
routed release image with the placement file, and the long-hop and short-hop
images of the committed seed with each other. It fails when a shell cell is
missing, added or on another BEL, and when a routed image is missing. At
0537092 the routed release runs kept the 11,133 shell cells on the BELs of
the file, and the two images of seed 1 on the same BELs (run record "Release
runs at commit 0537092"). Short-hop seed 2 did not finish routing, so this
step of ``make release`` failed on its missing image, and the comparison was
run by hand on the seven routed images. With one shell flop moved in a copy
of a routed image the check failed, as the shell floorplan run record shows.
