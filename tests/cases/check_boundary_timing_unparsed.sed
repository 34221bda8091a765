0,/^QUERY\t/s/^\(QUERY\t[^\t]*\t\)[^\t]*/\1slack/
