# Sign-off settings of release 1.2 of both revisions

design = "build/r12/src/design.json"

# A START ends the stopped peak search in the cycle in which the sequencer enters its hold, so
# the hold always ends at its next edge. The state is kept, so that the functional ECOs leave the
# sequencer as it is.
[[coverage.exclude]]
module = "acq_sequencer"
text = ["if (peak_idle) begin"]
reason = "the hold state's wait branch cannot be reached, since the START's flush leaves the peak unit idle one cycle after the START"
