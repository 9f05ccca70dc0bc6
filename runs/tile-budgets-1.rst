tile-budgets-1: why the routed top misses the tile's port budgets
================================================================

The tile's port budgets (constraints/vru_tile_flow.sdc, doc/plan.rst section Port budgets) give every
input one latest and one earliest arrival, and every output one latest and one earliest required
time, counted from the mean clock arrival at the tile's registers: 100 ps and 0 ps for the lane and
node inputs and rst_n, 400 ps and 0 ps for lane_valid and lane_last, and for the sums 450 ps of the
period outside the tile and 0 ps of hold. ``make tile-budgets`` compares them with the routed top.
This record measures, on the databases of a rebuild of commit 859c13f in an empty cache (figures
equal to release-build-3's: node_b arrives 323.1 ps after the tile's clock, the lane sums are
required 109.6 ps after it), what the top can deliver and what the tile can take. The tables were
read from the run's own files with short scripts that are not part of the flow.

The window at a pin
-------------------

A budget pair makes a window: an input must arrive no later than the latest budget at SS and no
earlier than the earliest budget at FF. For the lane and node inputs and rst_n that window is
100 ps wide. The top's own window at a pin is its latest arrival at SS less its earliest arrival at
FF, both from the run through the tile's views (pin_times.tsv of view-pins), each counted from the
tile's mean register arrival at that corner. The tile's window is what its timing view allows: the
latest arrival that meets setup at SS less the earliest that meets hold at FF, from the view's
tables at 40 ps of data slew and 50 ps of clock slew (build/vru_tile/views/*.tables).

==============  ==============  ==============  ===============  ==============  ===============
Input class     Top window,     Top window,     Top latest at    Tile window,    Tile latest at
                median, ps      largest, ps     SS, ps           smallest, ps    SS, ps
==============  ==============  ==============  ===============  ==============  ===============
lane_data       117.2           157.8           196.1            292.1           214.4
lane_active     123.3           143.8           174.2            230.9           168.6
lane_valid      243.5           286.5           504.3            598.1           570.3
lane_last       247.5           298.9           464.3            587.9           556.8
node_a          122.0           164.7           237.0            220.7           180.0
node_b          122.2           214.6           323.1            199.1           148.0
node_flags      120.7           148.5           193.2            756.4           717.0
node_valid      129.7           157.3           214.6            622.6           581.8
rst_n           130.3           197.9           266.2            371.1           335.9
==============  ==============  ==============  ===============  ==============  ===============

The median pin of every class needs a window of about 120 ps, above the budgets' 100 ps, before any
clock offset between a tile and the register that drives it. The window is the register's
clock-to-output at SS against FF (SDFHx1's CLK to QN, 57 ps late at SS against 28 ps early at FF), the 5%
derate on both clock paths below their common point (late at SS, early at FF, on some 300 ps of
path at each end), and the 8 ps of hold uncertainty. A budget of 100 and 0 can therefore not be met
by any placement of the spine registers, and the top's hold repair, which keeps the earliest
arrival above what the tile's hold needs, pushes the latest arrival of the same pin further out:
u_tile_15/node_b[0] arrives 323.1 ps late at SS through the four hold buffers that the clock tree
stage's repair put on it for FF.

The tile itself takes a window of 199 ps or more on every class, so the contract is narrower than
either side needs. The binding figure is the tile's latest arrival: node_b allows 148.0 ps at SS on
its worst bit (node_b[54]), node_a 180.0 ps and lane_active 168.6 ps, while the hold side has 28 to
62 ps to spare below 0 on every class.

The outputs
-----------

The sums' earliest required time comes from the hop registers' hold: at SS the routed top requires
the lane sums to hold until 109.6 ps after the tile's clock, and 66.8 ps at FF. A register's hold,
the 8 ps of uncertainty and the derate on the two clock paths (the tile's early and the hop
register's late) add up to some 40 ps with the clocks balanced; the rest is the hop registers'
clock arriving after the tile's (the tiles were 17.5 ps early on average and spread over 84 ps).

What follows
------------

The budgets are to be set as windows that both levels can keep, and the tile closed again against
them: for the node inputs, for instance, a latest arrival of about 145 ps (the tile allows 148 ps on
node_b[54]) and an earliest of about -30 ps (the tile holds down to -34.5 ps), which is about 175
ps wide and takes the top's median window with room for the clock offsets. The sums need an
earliest required time that the tile holds at both corners, which means hold buffers on the tile's
sum outputs at FF, since one SDC gives both corners the same figure. The top must then keep every
pin inside the new window, which the tiles' spread of 84 ps did not allow: the tiles' own clock
tree (runs/tile-clock-1.rst) is the first step. Neither the new budgets nor the tile's second
closure were made in this session, and make tile-budgets stays a listed miss.
