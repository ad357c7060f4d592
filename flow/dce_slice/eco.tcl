# Slice repair settings

# Hold inside the slice reads a few ps worse in flat timing than alone, so the slice
# repairs hold to this margin (ns).
set hold_slack_margin 0.010
