# Slack summary of the top ECO, shared by its repair and route stages

proc report_eco {label} {
  utl::info FLW 80 [format "%s: setup %.1f ps, hold %.1f ps, %d hold and %d setup endpoints missing" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min] [sta::endpoint_violation_count max]]
}
