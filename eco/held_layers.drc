# HELD LAYERS
# The metal revision's GDS against the derivative's, layer by layer: every
# shape on via3, met4, via4 and met5, their pins and their fill must be the
# same. Run as: klayout -b -r eco/held_layers.drc -rd before=A.gds -rd after=B.gds -rd report=R.txt

deep
threads(8)

before = source($before)
after = source($after)

layers = {
  "via3" => [70, 44], "met4" => [71, 20], "met4.pin" => [71, 16], "met4.fill" => [51, 28],
  "via4" => [71, 44], "met5" => [72, 20], "met5.pin" => [72, 16], "met5.fill" => [59, 28]
}

lines = []
failed = 0
layers.each do |name, (layer, datatype)|
  difference = before.input(layer, datatype) ^ after.input(layer, datatype)
  count = difference.data.count
  shapes = after.input(layer, datatype).data.count
  lines << format("%-10s %4d/%-3d %10d shapes %8d differ", name, layer, datatype, shapes, count)
  failed += 1 if count > 0
end
lines << (failed == 0 ? "held layers: all the same" : "held layers: #{failed} layers differ")

# The layers that a metal revision may change are reported, not judged.
changed = {
  "li1" => [67, 20], "mcon" => [67, 44], "met1" => [68, 20], "met1.fill" => [36, 28], "via" => [68, 44],
  "met2" => [69, 20], "met2.fill" => [41, 28], "via2" => [69, 44], "met3" => [70, 20], "met3.fill" => [34, 28]
}
changed.each do |name, (layer, datatype)|
  count = (before.input(layer, datatype) ^ after.input(layer, datatype)).data.count
  lines << format("%-10s %4d/%-3d %10s        %8d differ (may change)", name, layer, datatype, "", count)
end
File.write($report, lines.join("\n") + "\n")
puts lines
raise "held layers differ" if failed > 0
