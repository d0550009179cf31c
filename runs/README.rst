Runs
====

``runs.csv`` holds one row per flow run: the level, the stage reached, setup
and hold slack at the slow and fast corners where known, total negative
slack, global-route overflow, router DRC count and cell area. A short record
(``.rst``) beside it describes each run that decided something, failed runs
included. Figures name the commit of the RTL and scripts that made them.
