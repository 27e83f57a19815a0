# Copy of a Liberty file whose clock gate cells (ICG*) time their clock arc without the condition
# "(ENA) + (!ENA * SE)". OpenSTA reads the condition as a constant once case analysis holds SE at 1
# and then passes no clock edge through the gate, so scan shift would leave every register behind
# a gate without a clock. Each gate must lose exactly one condition, or the copy fails.

/^ *cell *\(/ {
  gate = ($0 ~ /cell *\( *ICG/)
  if (gate) gates++
}
/^ *timing *\( *\) *\{/ { arc = 1; type = "" }
arc && /^ *timing_type *:/ { type = $0 }
arc && /^ *[a-z_0-9]+ *\(.*\) *\{/ && !/^ *timing *\(/ { arc = 0 }
gate && arc && type ~ /combinational/ && /^ *when *: *"\(ENA\) \+ \(!ENA \* SE\)" *;/ {
  removed++
  next
}
{ print }
END {
  if (gates == 0 || removed != gates) {
    printf "clock gate arcs: %d conditions removed in %d gates of %s\n", removed, gates, FILENAME > "/dev/stderr"
    exit 1
  }
}
