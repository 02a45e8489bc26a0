# expect: record line [0-9]+ is unparsed
# the record as read, with one cell line cut short
regsub -line {^(cell spare_03_inv_1 \S+ \S+).*$} $record_text {\1} record_text
