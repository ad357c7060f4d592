# Top repair settings

# The slices keep their own hold margin, so the top repairs hold to zero (ns).
set hold_slack_margin 0.0
