# Broken case for scripts/port_slack.py: the line of one egress port is left out
/^m_axis_tlast	/d
