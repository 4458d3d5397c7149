# Settings of the place-and-route tool's own for a stage's closing timing report, sourced after the
# database is saved. Sign-off times by the tables alone on its extracted wires, so the report leaves
# out the aim's terms for crosstalk and its share on late data, which repairs still take.
set_signoff_aim -placed
