# the drc check also failed on a rule of the top's own supply stacks
s#"text": "3 markers"}#"text": "3 markers"}, {"name": "rule/M6.W.2", "status": "fail", "text": "1 marker"}#
