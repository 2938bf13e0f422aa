# The idle run loses the lines that bound its measurement window.
/^FIGURE window_/d
