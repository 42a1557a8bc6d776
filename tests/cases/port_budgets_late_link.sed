# link_fill_valid's setup arc at 900 ps with an ideal edge at both pins
/^    pin("link_fill_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/values(/s/values("[-0-9.]*,/values("900,/
}
