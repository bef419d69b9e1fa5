# The writers start each view with a line of their own about themselves.
# It is replaced by one that names the make target and script instead.
proc mark_generated {path header} {
    set stream [open $path]
    set text [read $stream]
    close $stream

    set end [string first "\n" $text]
    if {$end < 0 || ![string match "*generated-by:*" [string range $text 0 $end]]} {
        error "$path does not begin with the writer's generated-by line"
    }
    set stream [open $path w]
    puts -nonewline $stream "$header[string range $text $end end]"
    close $stream
}
