# log 4_place.log
/^scan_en: [0-9]* buffers taken out/d
