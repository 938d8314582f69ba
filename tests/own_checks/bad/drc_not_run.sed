# the drc check could not run
s#"status": "fail", "items"#"status": "error", "items"#
