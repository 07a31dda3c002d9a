# whole route after the repair
# The repair's slew and hold buffers and setup's threshold-voltage swaps change about 1,300 nets, too
# many for the scratch route of the changed nets alone, so the whole top is routed again from its
# guides.
ECO_ROUTE_ALL := 1

# final database from the routed one
# On run T29 the whole route after the ECO went from 20,738 markers to 128 in eight iterations, and
# its ninth stayed at 93 markers for over 25 minutes in one worker, so it was stopped. The final stage
# starts from the routed database until the ECO has been seen to end clean on the top.
FINAL_SOURCE := 8_route
