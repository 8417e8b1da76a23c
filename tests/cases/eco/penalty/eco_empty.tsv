endpoint	slack_ps
