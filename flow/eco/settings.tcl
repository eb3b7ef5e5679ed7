# placement
# A new cell starts at the mean place of the pins that it shares nets with,
# over this many rounds. Nets of more pins (resets, enables, constants) pull
# every cell towards the middle and are left out.
set eco_place_rounds 40
set eco_place_net_limit 24

# clocks
# how far in um a new register may be from the buffer of the leaf that it joins
set eco_clock_reach 50

# repair
# rounds of repair on the global routes, each with an incremental route, until setup and hold are met
set eco_repair_rounds 3
# Hold is repaired only where it fails. At a margin of zero or more the repair
# also pads the start's ends that meet hold narrowly by its own measure, whose
# cells and wires would then change far from the edit.
set eco_hold_margin -0.001
