# Run records

This folder keeps a short record of every synthesis, place-and-route or check run that decided something, including the runs that failed, together with the fix that followed. Name each record after the question it settled and write it as a few brief paragraphs on the cause and the fix. Quote the lines of the tool reports that carry the figures (the Fmax and hold lines of `tools/timing_report.py`, the crossing table of `tools/crossing_check.py`, the utilization table), give a before-and-after table, and state what failed or was not checked. You can add the placement picture written by `tools/placement_png.py`, which stays under 200 KB. Logs, netlists, routed designs and bitstreams stay in `build/` and are never committed.
