/^    pin("cfg_req_valid") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/{
    /^ \(values(\)\?"/s/[0-9][0-9.]*/0/g
  }
}
