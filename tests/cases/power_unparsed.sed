# The clock row of the full-load power report holds a value that is not a number.
/^Clock /s/^Clock\( *\)[^ ]*/Clock\1n\/a/
