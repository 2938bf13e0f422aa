/^  PIN tm_req_valid$/,/^  END tm_req_valid$/s/^\( *\)RECT /\1POLYGON /
