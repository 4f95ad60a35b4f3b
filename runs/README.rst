Runs
====

``runs.csv`` has a row for each layout run that decided something, and each such run has a record here under its name. Slack is in ps: WNS and TNS are setup at the slow corner and hold is the worst at the fast corner, both with the flow SDC, on wires estimated from the placement and with ideal clocks, so hold at placement says little yet. Area is the standard-cell area in um2 without the macros, and cells are the placed cells without taps. Overflow is the global placer's last figure. For a run that reaches routing, slack is read on the extracted wires with the mode constraints and propagated clocks (sign-off's worst over all modes, where sign-off ran), overflow is the global router's count of gcell edges left over their adjusted capacity, and drc is the detailed router's last count of violations. An empty field was not recorded or does not apply at that stage. Rows of the derivative and the speed grade that stop at global route give the flow's setup slack after its repair at global route and its hold margin, on wires estimated from the global routes, and the standard-cell area there. The ECO's rows leave overflow empty, since only its eleven nets were routed again, incrementally, on the layout of route-07.

The figures of the synthesis tool and the layout tool's own log lines are kept in ``tools/logs``.
