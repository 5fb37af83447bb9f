Bad inputs of the ECO route check (``ECO_ROUTE_CHECK`` in ``flow/flow.mk``):
``left`` holds a router report with one violation left (a line taken from
the base lane's second ECO round routed with only its changed nets' wires
destroyed, run lane-16), and ``silent`` a log of a round that changed nets
but wrote no router report. The check must fail on both.
