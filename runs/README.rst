Runs
====

``runs.csv`` has a row for each layout run that decided something, and each such run has a record here under its name. Slack is in ps: WNS and TNS are setup at the slow corner and hold is the worst at the fast corner, both with the flow SDC, on wires estimated from the placement and with ideal clocks, so hold at placement says little yet. Area is the standard-cell area in um2 without the macros, and cells are the placed cells without taps. Overflow is the global placer's last figure. An empty field was not recorded or does not apply at that stage.

The figures of the synthesis tool and the layout tool's own log lines are kept in ``tools/logs``.
