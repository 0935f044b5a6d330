# ABSTRACT BLOCKAGES
# The abstract's blockages cover the shapes that the block holds, which grow from the placed to the
# routed block by a fraction of a um at the edges. The top is placed on the placed block's abstract and
# routed on the routed block's, so both block every layer they name over the whole outline.
proc cover_abstract {lef} {
  set channel [open $lef]
  set text [read $channel]
  close $channel
  if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
    utl::error FLW 150 "$lef has no SIZE"
  }
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\n" $text $start]
  if {$start < 0 || $end < 0} {
    utl::error FLW 151 "$lef has no OBS section"
  }
  set blockages [string range $text $start $end]
  set covered [regsub -all {RECT\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ ;} $blockages "RECT 0 0 $width $height ;" blockages]
  if {$covered == 0} {
    utl::error FLW 152 "$lef has no blockage rectangle"
  }
  set channel [open $lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$blockages[string range $text [expr {$end + 1}] end]"
  close $channel
  utl::info FLW 153 "$covered abstract blockages cover the whole $width x $height um outline"
}
