# Supply feed points for the static drop, written by scripts/power_sources.tcl
# from the final database: chip TopMetal2 straps every 100.0 um, VSS offset by half a pitch
[power.sources]
VDD = [["TopMetal1", 2351.48, 50.00], ["TopMetal1", 2291.48, 50.00], ["TopMetal1", 2231.48, 50.00], ["TopMetal1", 2171.48, 50.00], ["TopMetal1", 2111.48, 50.00], ["TopMetal1", 2051.48, 50.00], ["TopMetal1", 1991.48, 50.00], ["TopMetal1", 1931.48, 50.00], ["TopMetal1", 1871.48, 50.00], ["TopMetal1", 1811.48, 50.00], ["TopMetal1", 1751.48, 50.00], ["TopMetal1", 1691.48, 50.00], ["TopMetal1", 1631.48, 50.00], ["TopMetal1", 1571.48, 50.00], ["TopMetal1", 1511.48, 50.00], ["TopMetal1", 1451.48, 50.00], ["TopMetal1", 1391.48, 50.00], ["TopMetal1", 1331.48, 50.00], ["TopMetal1", 1271.48, 50.00], ["TopMetal1", 1211.48, 50.00], ["TopMetal1", 1151.48, 50.00], ["TopMetal1", 1091.48, 50.00], ["TopMetal1", 1031.48, 50.00], ["TopMetal1", 971.48, 50.00], ["TopMetal1", 911.48, 50.00], ["TopMetal1", 851.48, 50.00], ["TopMetal1", 791.48, 50.00], ["TopMetal1", 731.48, 50.00], ["TopMetal1", 671.48, 50.00], ["TopMetal1", 611.48, 50.00], ["TopMetal1", 551.48, 50.00], ["TopMetal1", 491.48, 50.00], ["TopMetal1", 431.48, 50.00], ["TopMetal1", 371.48, 50.00], ["TopMetal1", 311.48, 50.00], ["TopMetal1", 251.48, 50.00], ["TopMetal1", 191.48, 50.00], ["TopMetal1", 131.48, 50.00], ["TopMetal1", 71.48, 50.00], ["TopMetal1", 11.48, 50.00], ["TopMetal1", 2351.48, 150.00], ["TopMetal1", 2291.48, 150.00], ["TopMetal1", 2231.48, 150.00], ["TopMetal1", 2171.48, 150.00], ["TopMetal1", 2111.48, 150.00], ["TopMetal1", 2051.48, 150.00], ["TopMetal1", 1991.48, 150.00], ["TopMetal1", 1931.48, 150.00], ["TopMetal1", 1871.48, 150.00], ["TopMetal1", 1811.48, 150.00], ["TopMetal1", 1751.48, 150.00], ["TopMetal1", 1691.48, 150.00], ["TopMetal1", 1631.48, 150.00], ["TopMetal1", 1571.48, 150.00], ["TopMetal1", 1511.48, 150.00], ["TopMetal1", 1451.48, 150.00], ["TopMetal1", 1391.48, 150.00], ["TopMetal1", 1331.48, 150.00], ["TopMetal1", 1271.48, 150.00], ["TopMetal1", 1211.48, 150.00], ["TopMetal1", 1151.48, 150.00], ["TopMetal1", 1091.48, 150.00], ["TopMetal1", 1031.48, 150.00], ["TopMetal1", 971.48, 150.00], ["TopMetal1", 911.48, 150.00], ["TopMetal1", 851.48, 150.00], ["TopMetal1", 791.48, 150.00], ["TopMetal1", 731.48, 150.00], ["TopMetal1", 671.48, 150.00], ["TopMetal1", 611.48, 150.00], ["TopMetal1", 551.48, 150.00], ["TopMetal1", 491.48, 150.00], ["TopMetal1", 431.48, 150.00], ["TopMetal1", 371.48, 150.00], ["TopMetal1", 311.48, 150.00], ["TopMetal1", 251.48, 150.00], ["TopMetal1", 191.48, 150.00], ["TopMetal1", 131.48, 150.00], ["TopMetal1", 71.48, 150.00], ["TopMetal1", 11.48, 150.00], ["TopMetal1", 2351.48, 250.00], ["TopMetal1", 2291.48, 250.00], ["TopMetal1", 2231.48, 250.00], ["TopMetal1", 2171.48, 250.00], ["TopMetal1", 2111.48, 250.00], ["TopMetal1", 2051.48, 250.00], ["TopMetal1", 1991.48, 250.00], ["TopMetal1", 1931.48, 250.00], ["TopMetal1", 1871.48, 250.00], ["TopMetal1", 1811.48, 250.00], ["TopMetal1", 1751.48, 250.00], ["TopMetal1", 1691.48, 250.00], ["TopMetal1", 1631.48, 250.00], ["TopMetal1", 1571.48, 250.00], ["TopMetal1", 1511.48, 250.00], ["TopMetal1", 1451.48, 250.00], ["TopMetal1", 1391.48, 250.00], ["TopMetal1", 1331.48, 250.00], ["TopMetal1", 1271.48, 250.00], ["TopMetal1", 1211.48, 250.00], ["TopMetal1", 1151.48, 250.00], ["TopMetal1", 1091.48, 250.00], ["TopMetal1", 1031.48, 250.00], ["TopMetal1", 971.48, 250.00], ["TopMetal1", 911.48, 250.00], ["TopMetal1", 851.48, 250.00], ["TopMetal1", 791.48, 250.00], ["TopMetal1", 731.48, 250.00], ["TopMetal1", 671.48, 250.00], ["TopMetal1", 611.48, 250.00], ["TopMetal1", 551.48, 250.00], ["TopMetal1", 491.48, 250.00], ["TopMetal1", 431.48, 250.00], ["TopMetal1", 371.48, 250.00], ["TopMetal1", 311.48, 250.00], ["TopMetal1", 251.48, 250.00], ["TopMetal1", 191.48, 250.00], ["TopMetal1", 131.48, 250.00], ["TopMetal1", 71.48, 250.00], ["TopMetal1", 11.48, 250.00], ["TopMetal1", 2351.48, 350.00], ["TopMetal1", 2291.48, 350.00], ["TopMetal1", 2231.48, 350.00], ["TopMetal1", 2171.48, 350.00], ["TopMetal1", 2111.48, 350.00], ["TopMetal1", 2051.48, 350.00], ["TopMetal1", 1991.48, 350.00], ["TopMetal1", 1931.48, 350.00], ["TopMetal1", 1871.48, 350.00], ["TopMetal1", 1811.48, 350.00], ["TopMetal1", 1751.48, 350.00], ["TopMetal1", 1691.48, 350.00], ["TopMetal1", 1631.48, 350.00], ["TopMetal1", 1571.48, 350.00], ["TopMetal1", 1511.48, 350.00], ["TopMetal1", 1451.48, 350.00], ["TopMetal1", 1391.48, 350.00], ["TopMetal1", 1331.48, 350.00], ["TopMetal1", 1271.48, 350.00], ["TopMetal1", 1211.48, 350.00], ["TopMetal1", 1151.48, 350.00], ["TopMetal1", 1091.48, 350.00], ["TopMetal1", 1031.48, 350.00], ["TopMetal1", 971.48, 350.00], ["TopMetal1", 911.48, 350.00], ["TopMetal1", 851.48, 350.00], ["TopMetal1", 791.48, 350.00], ["TopMetal1", 731.48, 350.00], ["TopMetal1", 671.48, 350.00], ["TopMetal1", 611.48, 350.00], ["TopMetal1", 551.48, 350.00], ["TopMetal1", 491.48, 350.00], ["TopMetal1", 431.48, 350.00], ["TopMetal1", 371.48, 350.00], ["TopMetal1", 311.48, 350.00], ["TopMetal1", 251.48, 350.00], ["TopMetal1", 191.48, 350.00], ["TopMetal1", 131.48, 350.00], ["TopMetal1", 71.48, 350.00], ["TopMetal1", 11.48, 350.00], ["TopMetal1", 2351.48, 450.00], ["TopMetal1", 2291.48, 450.00], ["TopMetal1", 2231.48, 450.00], ["TopMetal1", 2171.48, 450.00], ["TopMetal1", 2111.48, 450.00], ["TopMetal1", 2051.48, 450.00], ["TopMetal1", 1991.48, 450.00], ["TopMetal1", 1931.48, 450.00], ["TopMetal1", 1871.48, 450.00], ["TopMetal1", 1811.48, 450.00], ["TopMetal1", 1751.48, 450.00], ["TopMetal1", 1691.48, 450.00], ["TopMetal1", 1631.48, 450.00], ["TopMetal1", 1571.48, 450.00], ["TopMetal1", 1511.48, 450.00], ["TopMetal1", 1451.48, 450.00], ["TopMetal1", 1391.48, 450.00], ["TopMetal1", 1331.48, 450.00], ["TopMetal1", 1271.48, 450.00], ["TopMetal1", 1211.48, 450.00], ["TopMetal1", 1151.48, 450.00], ["TopMetal1", 1091.48, 450.00], ["TopMetal1", 1031.48, 450.00], ["TopMetal1", 971.48, 450.00], ["TopMetal1", 911.48, 450.00], ["TopMetal1", 851.48, 450.00], ["TopMetal1", 791.48, 450.00], ["TopMetal1", 731.48, 450.00], ["TopMetal1", 671.48, 450.00], ["TopMetal1", 611.48, 450.00], ["TopMetal1", 551.48, 450.00], ["TopMetal1", 491.48, 450.00], ["TopMetal1", 431.48, 450.00], ["TopMetal1", 371.48, 450.00], ["TopMetal1", 311.48, 450.00], ["TopMetal1", 251.48, 450.00], ["TopMetal1", 191.48, 450.00], ["TopMetal1", 131.48, 450.00], ["TopMetal1", 71.48, 450.00], ["TopMetal1", 11.48, 450.00], ["TopMetal1", 2351.48, 550.00], ["TopMetal1", 2291.48, 550.00], ["TopMetal1", 2231.48, 550.00], ["TopMetal1", 2171.48, 550.00], ["TopMetal1", 2111.48, 550.00], ["TopMetal1", 2051.48, 550.00], ["TopMetal1", 1991.48, 550.00], ["TopMetal1", 1931.48, 550.00], ["TopMetal1", 1871.48, 550.00], ["TopMetal1", 1811.48, 550.00], ["TopMetal1", 1751.48, 550.00], ["TopMetal1", 1691.48, 550.00], ["TopMetal1", 1631.48, 550.00], ["TopMetal1", 1571.48, 550.00], ["TopMetal1", 1511.48, 550.00], ["TopMetal1", 1451.48, 550.00], ["TopMetal1", 1391.48, 550.00], ["TopMetal1", 1331.48, 550.00], ["TopMetal1", 1271.48, 550.00], ["TopMetal1", 1211.48, 550.00], ["TopMetal1", 1151.48, 550.00], ["TopMetal1", 1091.48, 550.00], ["TopMetal1", 1031.48, 550.00], ["TopMetal1", 971.48, 550.00], ["TopMetal1", 911.48, 550.00], ["TopMetal1", 851.48, 550.00], ["TopMetal1", 791.48, 550.00], ["TopMetal1", 731.48, 550.00], ["TopMetal1", 671.48, 550.00], ["TopMetal1", 611.48, 550.00], ["TopMetal1", 551.48, 550.00], ["TopMetal1", 491.48, 550.00], ["TopMetal1", 431.48, 550.00], ["TopMetal1", 371.48, 550.00], ["TopMetal1", 311.48, 550.00], ["TopMetal1", 251.48, 550.00], ["TopMetal1", 191.48, 550.00], ["TopMetal1", 131.48, 550.00], ["TopMetal1", 71.48, 550.00], ["TopMetal1", 11.48, 550.00], ["TopMetal1", 2351.48, 650.00], ["TopMetal1", 2291.48, 650.00], ["TopMetal1", 2231.48, 650.00], ["TopMetal1", 2171.48, 650.00], ["TopMetal1", 2111.48, 650.00], ["TopMetal1", 2051.48, 650.00], ["TopMetal1", 1991.48, 650.00], ["TopMetal1", 1931.48, 650.00], ["TopMetal1", 1871.48, 650.00], ["TopMetal1", 1811.48, 650.00], ["TopMetal1", 1751.48, 650.00], ["TopMetal1", 1691.48, 650.00], ["TopMetal1", 1631.48, 650.00], ["TopMetal1", 1571.48, 650.00], ["TopMetal1", 1511.48, 650.00], ["TopMetal1", 1451.48, 650.00], ["TopMetal1", 1391.48, 650.00], ["TopMetal1", 1331.48, 650.00], ["TopMetal1", 1271.48, 650.00], ["TopMetal1", 1211.48, 650.00], ["TopMetal1", 1151.48, 650.00], ["TopMetal1", 1091.48, 650.00], ["TopMetal1", 1031.48, 650.00], ["TopMetal1", 971.48, 650.00], ["TopMetal1", 911.48, 650.00], ["TopMetal1", 851.48, 650.00], ["TopMetal1", 791.48, 650.00], ["TopMetal1", 731.48, 650.00], ["TopMetal1", 671.48, 650.00], ["TopMetal1", 611.48, 650.00], ["TopMetal1", 551.48, 650.00], ["TopMetal1", 491.48, 650.00], ["TopMetal1", 431.48, 650.00], ["TopMetal1", 371.48, 650.00], ["TopMetal1", 311.48, 650.00], ["TopMetal1", 251.48, 650.00], ["TopMetal1", 191.48, 650.00], ["TopMetal1", 131.48, 650.00], ["TopMetal1", 71.48, 650.00], ["TopMetal1", 11.48, 650.00], ["TopMetal1", 2351.48, 750.00], ["TopMetal1", 2291.48, 750.00], ["TopMetal1", 2231.48, 750.00], ["TopMetal1", 2171.48, 750.00], ["TopMetal1", 2111.48, 750.00], ["TopMetal1", 2051.48, 750.00], ["TopMetal1", 1991.48, 750.00], ["TopMetal1", 1931.48, 750.00], ["TopMetal1", 1871.48, 750.00], ["TopMetal1", 1811.48, 750.00], ["TopMetal1", 1751.48, 750.00], ["TopMetal1", 1691.48, 750.00], ["TopMetal1", 1631.48, 750.00], ["TopMetal1", 1571.48, 750.00], ["TopMetal1", 1511.48, 750.00], ["TopMetal1", 1451.48, 750.00], ["TopMetal1", 1391.48, 750.00], ["TopMetal1", 1331.48, 750.00], ["TopMetal1", 1271.48, 750.00], ["TopMetal1", 1211.48, 750.00], ["TopMetal1", 1151.48, 750.00], ["TopMetal1", 1091.48, 750.00], ["TopMetal1", 1031.48, 750.00], ["TopMetal1", 971.48, 750.00], ["TopMetal1", 911.48, 750.00], ["TopMetal1", 851.48, 750.00], ["TopMetal1", 791.48, 750.00], ["TopMetal1", 731.48, 750.00], ["TopMetal1", 671.48, 750.00], ["TopMetal1", 611.48, 750.00], ["TopMetal1", 551.48, 750.00], ["TopMetal1", 491.48, 750.00], ["TopMetal1", 431.48, 750.00], ["TopMetal1", 371.48, 750.00], ["TopMetal1", 311.48, 750.00], ["TopMetal1", 251.48, 750.00], ["TopMetal1", 191.48, 750.00], ["TopMetal1", 131.48, 750.00], ["TopMetal1", 71.48, 750.00], ["TopMetal1", 11.48, 750.00], ["TopMetal1", 2351.48, 850.00], ["TopMetal1", 2291.48, 850.00], ["TopMetal1", 2231.48, 850.00], ["TopMetal1", 2171.48, 850.00], ["TopMetal1", 2111.48, 850.00], ["TopMetal1", 2051.48, 850.00], ["TopMetal1", 1991.48, 850.00], ["TopMetal1", 1931.48, 850.00], ["TopMetal1", 1871.48, 850.00], ["TopMetal1", 1811.48, 850.00], ["TopMetal1", 1751.48, 850.00], ["TopMetal1", 1691.48, 850.00], ["TopMetal1", 1631.48, 850.00], ["TopMetal1", 1571.48, 850.00], ["TopMetal1", 1511.48, 850.00], ["TopMetal1", 1451.48, 850.00], ["TopMetal1", 1391.48, 850.00], ["TopMetal1", 1331.48, 850.00], ["TopMetal1", 1271.48, 850.00], ["TopMetal1", 1211.48, 850.00], ["TopMetal1", 1151.48, 850.00], ["TopMetal1", 1091.48, 850.00], ["TopMetal1", 1031.48, 850.00], ["TopMetal1", 971.48, 850.00], ["TopMetal1", 911.48, 850.00], ["TopMetal1", 851.48, 850.00], ["TopMetal1", 791.48, 850.00], ["TopMetal1", 731.48, 850.00], ["TopMetal1", 671.48, 850.00], ["TopMetal1", 611.48, 850.00], ["TopMetal1", 551.48, 850.00], ["TopMetal1", 491.48, 850.00], ["TopMetal1", 431.48, 850.00], ["TopMetal1", 371.48, 850.00], ["TopMetal1", 311.48, 850.00], ["TopMetal1", 251.48, 850.00], ["TopMetal1", 191.48, 850.00], ["TopMetal1", 131.48, 850.00], ["TopMetal1", 71.48, 850.00], ["TopMetal1", 11.48, 850.00], ["TopMetal1", 2351.48, 950.00], ["TopMetal1", 2291.48, 950.00], ["TopMetal1", 2231.48, 950.00], ["TopMetal1", 2171.48, 950.00], ["TopMetal1", 2111.48, 950.00], ["TopMetal1", 2051.48, 950.00], ["TopMetal1", 1991.48, 950.00], ["TopMetal1", 1931.48, 950.00], ["TopMetal1", 1871.48, 950.00], ["TopMetal1", 1811.48, 950.00], ["TopMetal1", 1751.48, 950.00], ["TopMetal1", 1691.48, 950.00], ["TopMetal1", 1631.48, 950.00], ["TopMetal1", 1571.48, 950.00], ["TopMetal1", 1511.48, 950.00], ["TopMetal1", 1451.48, 950.00], ["TopMetal1", 1391.48, 950.00], ["TopMetal1", 1331.48, 950.00], ["TopMetal1", 1271.48, 950.00], ["TopMetal1", 1211.48, 950.00], ["TopMetal1", 1151.48, 950.00], ["TopMetal1", 1091.48, 950.00], ["TopMetal1", 1031.48, 950.00], ["TopMetal1", 971.48, 950.00], ["TopMetal1", 911.48, 950.00], ["TopMetal1", 851.48, 950.00], ["TopMetal1", 791.48, 950.00], ["TopMetal1", 731.48, 950.00], ["TopMetal1", 671.48, 950.00], ["TopMetal1", 611.48, 950.00], ["TopMetal1", 551.48, 950.00], ["TopMetal1", 491.48, 950.00], ["TopMetal1", 431.48, 950.00], ["TopMetal1", 371.48, 950.00], ["TopMetal1", 311.48, 950.00], ["TopMetal1", 251.48, 950.00], ["TopMetal1", 191.48, 950.00], ["TopMetal1", 131.48, 950.00], ["TopMetal1", 71.48, 950.00], ["TopMetal1", 11.48, 950.00], ["TopMetal1", 2351.48, 1050.00], ["TopMetal1", 2291.48, 1050.00], ["TopMetal1", 2231.48, 1050.00], ["TopMetal1", 2171.48, 1050.00], ["TopMetal1", 2111.48, 1050.00], ["TopMetal1", 2051.48, 1050.00], ["TopMetal1", 1991.48, 1050.00], ["TopMetal1", 1931.48, 1050.00], ["TopMetal1", 1871.48, 1050.00], ["TopMetal1", 1811.48, 1050.00], ["TopMetal1", 1751.48, 1050.00], ["TopMetal1", 1691.48, 1050.00], ["TopMetal1", 1631.48, 1050.00], ["TopMetal1", 1571.48, 1050.00], ["TopMetal1", 1511.48, 1050.00], ["TopMetal1", 1451.48, 1050.00], ["TopMetal1", 1391.48, 1050.00], ["TopMetal1", 1331.48, 1050.00], ["TopMetal1", 1271.48, 1050.00], ["TopMetal1", 1211.48, 1050.00], ["TopMetal1", 1151.48, 1050.00], ["TopMetal1", 1091.48, 1050.00], ["TopMetal1", 1031.48, 1050.00], ["TopMetal1", 971.48, 1050.00], ["TopMetal1", 911.48, 1050.00], ["TopMetal1", 851.48, 1050.00], ["TopMetal1", 791.48, 1050.00], ["TopMetal1", 731.48, 1050.00], ["TopMetal1", 671.48, 1050.00], ["TopMetal1", 611.48, 1050.00], ["TopMetal1", 551.48, 1050.00], ["TopMetal1", 491.48, 1050.00], ["TopMetal1", 431.48, 1050.00], ["TopMetal1", 371.48, 1050.00], ["TopMetal1", 311.48, 1050.00], ["TopMetal1", 251.48, 1050.00], ["TopMetal1", 191.48, 1050.00], ["TopMetal1", 131.48, 1050.00], ["TopMetal1", 71.48, 1050.00], ["TopMetal1", 11.48, 1050.00], ["TopMetal1", 2351.48, 1150.00], ["TopMetal1", 2291.48, 1150.00], ["TopMetal1", 2231.48, 1150.00], ["TopMetal1", 2171.48, 1150.00], ["TopMetal1", 2111.48, 1150.00], ["TopMetal1", 2051.48, 1150.00], ["TopMetal1", 1991.48, 1150.00], ["TopMetal1", 1931.48, 1150.00], ["TopMetal1", 1871.48, 1150.00], ["TopMetal1", 1811.48, 1150.00], ["TopMetal1", 1751.48, 1150.00], ["TopMetal1", 1691.48, 1150.00], ["TopMetal1", 1631.48, 1150.00], ["TopMetal1", 1571.48, 1150.00], ["TopMetal1", 1511.48, 1150.00], ["TopMetal1", 1451.48, 1150.00], ["TopMetal1", 1391.48, 1150.00], ["TopMetal1", 1331.48, 1150.00], ["TopMetal1", 1271.48, 1150.00], ["TopMetal1", 1211.48, 1150.00], ["TopMetal1", 1151.48, 1150.00], ["TopMetal1", 1091.48, 1150.00], ["TopMetal1", 1031.48, 1150.00], ["TopMetal1", 971.48, 1150.00], ["TopMetal1", 911.48, 1150.00], ["TopMetal1", 851.48, 1150.00], ["TopMetal1", 791.48, 1150.00], ["TopMetal1", 731.48, 1150.00], ["TopMetal1", 671.48, 1150.00], ["TopMetal1", 611.48, 1150.00], ["TopMetal1", 551.48, 1150.00], ["TopMetal1", 491.48, 1150.00], ["TopMetal1", 431.48, 1150.00], ["TopMetal1", 371.48, 1150.00], ["TopMetal1", 311.48, 1150.00], ["TopMetal1", 251.48, 1150.00], ["TopMetal1", 191.48, 1150.00], ["TopMetal1", 131.48, 1150.00], ["TopMetal1", 71.48, 1150.00], ["TopMetal1", 11.48, 1150.00], ["TopMetal1", 2351.48, 1250.00], ["TopMetal1", 2291.48, 1250.00], ["TopMetal1", 2231.48, 1250.00], ["TopMetal1", 2171.48, 1250.00], ["TopMetal1", 2111.48, 1250.00], ["TopMetal1", 2051.48, 1250.00], ["TopMetal1", 1991.48, 1250.00], ["TopMetal1", 1931.48, 1250.00], ["TopMetal1", 1871.48, 1250.00], ["TopMetal1", 1811.48, 1250.00], ["TopMetal1", 1751.48, 1250.00], ["TopMetal1", 1691.48, 1250.00], ["TopMetal1", 1631.48, 1250.00], ["TopMetal1", 1571.48, 1250.00], ["TopMetal1", 1511.48, 1250.00], ["TopMetal1", 1451.48, 1250.00], ["TopMetal1", 1391.48, 1250.00], ["TopMetal1", 1331.48, 1250.00], ["TopMetal1", 1271.48, 1250.00], ["TopMetal1", 1211.48, 1250.00], ["TopMetal1", 1151.48, 1250.00], ["TopMetal1", 1091.48, 1250.00], ["TopMetal1", 1031.48, 1250.00], ["TopMetal1", 971.48, 1250.00], ["TopMetal1", 911.48, 1250.00], ["TopMetal1", 851.48, 1250.00], ["TopMetal1", 791.48, 1250.00], ["TopMetal1", 731.48, 1250.00], ["TopMetal1", 671.48, 1250.00], ["TopMetal1", 611.48, 1250.00], ["TopMetal1", 551.48, 1250.00], ["TopMetal1", 491.48, 1250.00], ["TopMetal1", 431.48, 1250.00], ["TopMetal1", 371.48, 1250.00], ["TopMetal1", 311.48, 1250.00], ["TopMetal1", 251.48, 1250.00], ["TopMetal1", 191.48, 1250.00], ["TopMetal1", 131.48, 1250.00], ["TopMetal1", 71.48, 1250.00], ["TopMetal1", 11.48, 1250.00], ["TopMetal1", 2351.48, 1350.00], ["TopMetal1", 2291.48, 1350.00], ["TopMetal1", 2231.48, 1350.00], ["TopMetal1", 2171.48, 1350.00], ["TopMetal1", 2111.48, 1350.00], ["TopMetal1", 2051.48, 1350.00], ["TopMetal1", 1991.48, 1350.00], ["TopMetal1", 1931.48, 1350.00], ["TopMetal1", 1871.48, 1350.00], ["TopMetal1", 1811.48, 1350.00], ["TopMetal1", 1751.48, 1350.00], ["TopMetal1", 1691.48, 1350.00], ["TopMetal1", 1631.48, 1350.00], ["TopMetal1", 1571.48, 1350.00], ["TopMetal1", 1511.48, 1350.00], ["TopMetal1", 1451.48, 1350.00], ["TopMetal1", 1391.48, 1350.00], ["TopMetal1", 1331.48, 1350.00], ["TopMetal1", 1271.48, 1350.00], ["TopMetal1", 1211.48, 1350.00], ["TopMetal1", 1151.48, 1350.00], ["TopMetal1", 1091.48, 1350.00], ["TopMetal1", 1031.48, 1350.00], ["TopMetal1", 971.48, 1350.00], ["TopMetal1", 911.48, 1350.00], ["TopMetal1", 851.48, 1350.00], ["TopMetal1", 791.48, 1350.00], ["TopMetal1", 731.48, 1350.00], ["TopMetal1", 671.48, 1350.00], ["TopMetal1", 611.48, 1350.00], ["TopMetal1", 551.48, 1350.00], ["TopMetal1", 491.48, 1350.00], ["TopMetal1", 431.48, 1350.00], ["TopMetal1", 371.48, 1350.00], ["TopMetal1", 311.48, 1350.00], ["TopMetal1", 251.48, 1350.00], ["TopMetal1", 191.48, 1350.00], ["TopMetal1", 131.48, 1350.00], ["TopMetal1", 71.48, 1350.00], ["TopMetal1", 11.48, 1350.00], ["TopMetal1", 2351.48, 1450.00], ["TopMetal1", 2291.48, 1450.00], ["TopMetal1", 2231.48, 1450.00], ["TopMetal1", 2171.48, 1450.00], ["TopMetal1", 2111.48, 1450.00], ["TopMetal1", 2051.48, 1450.00], ["TopMetal1", 1991.48, 1450.00], ["TopMetal1", 1931.48, 1450.00], ["TopMetal1", 1871.48, 1450.00], ["TopMetal1", 1811.48, 1450.00], ["TopMetal1", 1751.48, 1450.00], ["TopMetal1", 1691.48, 1450.00], ["TopMetal1", 1631.48, 1450.00], ["TopMetal1", 1571.48, 1450.00], ["TopMetal1", 1511.48, 1450.00], ["TopMetal1", 1451.48, 1450.00], ["TopMetal1", 1391.48, 1450.00], ["TopMetal1", 1331.48, 1450.00], ["TopMetal1", 1271.48, 1450.00], ["TopMetal1", 1211.48, 1450.00], ["TopMetal1", 1151.48, 1450.00], ["TopMetal1", 1091.48, 1450.00], ["TopMetal1", 1031.48, 1450.00], ["TopMetal1", 971.48, 1450.00], ["TopMetal1", 911.48, 1450.00], ["TopMetal1", 851.48, 1450.00], ["TopMetal1", 791.48, 1450.00], ["TopMetal1", 731.48, 1450.00], ["TopMetal1", 671.48, 1450.00], ["TopMetal1", 611.48, 1450.00], ["TopMetal1", 551.48, 1450.00], ["TopMetal1", 491.48, 1450.00], ["TopMetal1", 431.48, 1450.00], ["TopMetal1", 371.48, 1450.00], ["TopMetal1", 311.48, 1450.00], ["TopMetal1", 251.48, 1450.00], ["TopMetal1", 191.48, 1450.00], ["TopMetal1", 131.48, 1450.00], ["TopMetal1", 71.48, 1450.00], ["TopMetal1", 11.48, 1450.00], ["TopMetal1", 2351.48, 1550.00], ["TopMetal1", 2291.48, 1550.00], ["TopMetal1", 2231.48, 1550.00], ["TopMetal1", 2171.48, 1550.00], ["TopMetal1", 2111.48, 1550.00], ["TopMetal1", 2051.48, 1550.00], ["TopMetal1", 1991.48, 1550.00], ["TopMetal1", 1931.48, 1550.00], ["TopMetal1", 1871.48, 1550.00], ["TopMetal1", 1811.48, 1550.00], ["TopMetal1", 1751.48, 1550.00], ["TopMetal1", 1691.48, 1550.00], ["TopMetal1", 1631.48, 1550.00], ["TopMetal1", 1571.48, 1550.00], ["TopMetal1", 1511.48, 1550.00], ["TopMetal1", 1451.48, 1550.00], ["TopMetal1", 1391.48, 1550.00], ["TopMetal1", 1331.48, 1550.00], ["TopMetal1", 1271.48, 1550.00], ["TopMetal1", 1211.48, 1550.00], ["TopMetal1", 1151.48, 1550.00], ["TopMetal1", 1091.48, 1550.00], ["TopMetal1", 1031.48, 1550.00], ["TopMetal1", 971.48, 1550.00], ["TopMetal1", 911.48, 1550.00], ["TopMetal1", 851.48, 1550.00], ["TopMetal1", 791.48, 1550.00], ["TopMetal1", 731.48, 1550.00], ["TopMetal1", 671.48, 1550.00], ["TopMetal1", 611.48, 1550.00], ["TopMetal1", 551.48, 1550.00], ["TopMetal1", 491.48, 1550.00], ["TopMetal1", 431.48, 1550.00], ["TopMetal1", 371.48, 1550.00], ["TopMetal1", 311.48, 1550.00], ["TopMetal1", 251.48, 1550.00], ["TopMetal1", 191.48, 1550.00], ["TopMetal1", 131.48, 1550.00], ["TopMetal1", 71.48, 1550.00], ["TopMetal1", 11.48, 1550.00]]
VSS = [["TopMetal1", 2321.48, 100.00], ["TopMetal1", 2261.48, 100.00], ["TopMetal1", 2201.48, 100.00], ["TopMetal1", 2141.48, 100.00], ["TopMetal1", 2081.48, 100.00], ["TopMetal1", 2021.48, 100.00], ["TopMetal1", 1961.48, 100.00], ["TopMetal1", 1901.48, 100.00], ["TopMetal1", 1841.48, 100.00], ["TopMetal1", 1781.48, 100.00], ["TopMetal1", 1721.48, 100.00], ["TopMetal1", 1661.48, 100.00], ["TopMetal1", 1601.48, 100.00], ["TopMetal1", 1541.48, 100.00], ["TopMetal1", 1481.48, 100.00], ["TopMetal1", 1421.48, 100.00], ["TopMetal1", 1361.48, 100.00], ["TopMetal1", 1301.48, 100.00], ["TopMetal1", 1241.48, 100.00], ["TopMetal1", 1181.48, 100.00], ["TopMetal1", 1121.48, 100.00], ["TopMetal1", 1061.48, 100.00], ["TopMetal1", 1001.48, 100.00], ["TopMetal1", 941.48, 100.00], ["TopMetal1", 881.48, 100.00], ["TopMetal1", 821.48, 100.00], ["TopMetal1", 761.48, 100.00], ["TopMetal1", 701.48, 100.00], ["TopMetal1", 641.48, 100.00], ["TopMetal1", 581.48, 100.00], ["TopMetal1", 521.48, 100.00], ["TopMetal1", 461.48, 100.00], ["TopMetal1", 401.48, 100.00], ["TopMetal1", 341.48, 100.00], ["TopMetal1", 281.48, 100.00], ["TopMetal1", 221.48, 100.00], ["TopMetal1", 161.48, 100.00], ["TopMetal1", 101.48, 100.00], ["TopMetal1", 41.48, 100.00], ["TopMetal1", 2321.48, 200.00], ["TopMetal1", 2261.48, 200.00], ["TopMetal1", 2201.48, 200.00], ["TopMetal1", 2141.48, 200.00], ["TopMetal1", 2081.48, 200.00], ["TopMetal1", 2021.48, 200.00], ["TopMetal1", 1961.48, 200.00], ["TopMetal1", 1901.48, 200.00], ["TopMetal1", 1841.48, 200.00], ["TopMetal1", 1781.48, 200.00], ["TopMetal1", 1721.48, 200.00], ["TopMetal1", 1661.48, 200.00], ["TopMetal1", 1601.48, 200.00], ["TopMetal1", 1541.48, 200.00], ["TopMetal1", 1481.48, 200.00], ["TopMetal1", 1421.48, 200.00], ["TopMetal1", 1361.48, 200.00], ["TopMetal1", 1301.48, 200.00], ["TopMetal1", 1241.48, 200.00], ["TopMetal1", 1181.48, 200.00], ["TopMetal1", 1121.48, 200.00], ["TopMetal1", 1061.48, 200.00], ["TopMetal1", 1001.48, 200.00], ["TopMetal1", 941.48, 200.00], ["TopMetal1", 881.48, 200.00], ["TopMetal1", 821.48, 200.00], ["TopMetal1", 761.48, 200.00], ["TopMetal1", 701.48, 200.00], ["TopMetal1", 641.48, 200.00], ["TopMetal1", 581.48, 200.00], ["TopMetal1", 521.48, 200.00], ["TopMetal1", 461.48, 200.00], ["TopMetal1", 401.48, 200.00], ["TopMetal1", 341.48, 200.00], ["TopMetal1", 281.48, 200.00], ["TopMetal1", 221.48, 200.00], ["TopMetal1", 161.48, 200.00], ["TopMetal1", 101.48, 200.00], ["TopMetal1", 41.48, 200.00], ["TopMetal1", 2321.48, 300.00], ["TopMetal1", 2261.48, 300.00], ["TopMetal1", 2201.48, 300.00], ["TopMetal1", 2141.48, 300.00], ["TopMetal1", 2081.48, 300.00], ["TopMetal1", 2021.48, 300.00], ["TopMetal1", 1961.48, 300.00], ["TopMetal1", 1901.48, 300.00], ["TopMetal1", 1841.48, 300.00], ["TopMetal1", 1781.48, 300.00], ["TopMetal1", 1721.48, 300.00], ["TopMetal1", 1661.48, 300.00], ["TopMetal1", 1601.48, 300.00], ["TopMetal1", 1541.48, 300.00], ["TopMetal1", 1481.48, 300.00], ["TopMetal1", 1421.48, 300.00], ["TopMetal1", 1361.48, 300.00], ["TopMetal1", 1301.48, 300.00], ["TopMetal1", 1241.48, 300.00], ["TopMetal1", 1181.48, 300.00], ["TopMetal1", 1121.48, 300.00], ["TopMetal1", 1061.48, 300.00], ["TopMetal1", 1001.48, 300.00], ["TopMetal1", 941.48, 300.00], ["TopMetal1", 881.48, 300.00], ["TopMetal1", 821.48, 300.00], ["TopMetal1", 761.48, 300.00], ["TopMetal1", 701.48, 300.00], ["TopMetal1", 641.48, 300.00], ["TopMetal1", 581.48, 300.00], ["TopMetal1", 521.48, 300.00], ["TopMetal1", 461.48, 300.00], ["TopMetal1", 401.48, 300.00], ["TopMetal1", 341.48, 300.00], ["TopMetal1", 281.48, 300.00], ["TopMetal1", 221.48, 300.00], ["TopMetal1", 161.48, 300.00], ["TopMetal1", 101.48, 300.00], ["TopMetal1", 41.48, 300.00], ["TopMetal1", 2321.48, 400.00], ["TopMetal1", 2261.48, 400.00], ["TopMetal1", 2201.48, 400.00], ["TopMetal1", 2141.48, 400.00], ["TopMetal1", 2081.48, 400.00], ["TopMetal1", 2021.48, 400.00], ["TopMetal1", 1961.48, 400.00], ["TopMetal1", 1901.48, 400.00], ["TopMetal1", 1841.48, 400.00], ["TopMetal1", 1781.48, 400.00], ["TopMetal1", 1721.48, 400.00], ["TopMetal1", 1661.48, 400.00], ["TopMetal1", 1601.48, 400.00], ["TopMetal1", 1541.48, 400.00], ["TopMetal1", 1481.48, 400.00], ["TopMetal1", 1421.48, 400.00], ["TopMetal1", 1361.48, 400.00], ["TopMetal1", 1301.48, 400.00], ["TopMetal1", 1241.48, 400.00], ["TopMetal1", 1181.48, 400.00], ["TopMetal1", 1121.48, 400.00], ["TopMetal1", 1061.48, 400.00], ["TopMetal1", 1001.48, 400.00], ["TopMetal1", 941.48, 400.00], ["TopMetal1", 881.48, 400.00], ["TopMetal1", 821.48, 400.00], ["TopMetal1", 761.48, 400.00], ["TopMetal1", 701.48, 400.00], ["TopMetal1", 641.48, 400.00], ["TopMetal1", 581.48, 400.00], ["TopMetal1", 521.48, 400.00], ["TopMetal1", 461.48, 400.00], ["TopMetal1", 401.48, 400.00], ["TopMetal1", 341.48, 400.00], ["TopMetal1", 281.48, 400.00], ["TopMetal1", 221.48, 400.00], ["TopMetal1", 161.48, 400.00], ["TopMetal1", 101.48, 400.00], ["TopMetal1", 41.48, 400.00], ["TopMetal1", 2321.48, 500.00], ["TopMetal1", 2261.48, 500.00], ["TopMetal1", 2201.48, 500.00], ["TopMetal1", 2141.48, 500.00], ["TopMetal1", 2081.48, 500.00], ["TopMetal1", 2021.48, 500.00], ["TopMetal1", 1961.48, 500.00], ["TopMetal1", 1901.48, 500.00], ["TopMetal1", 1841.48, 500.00], ["TopMetal1", 1781.48, 500.00], ["TopMetal1", 1721.48, 500.00], ["TopMetal1", 1661.48, 500.00], ["TopMetal1", 1601.48, 500.00], ["TopMetal1", 1541.48, 500.00], ["TopMetal1", 1481.48, 500.00], ["TopMetal1", 1421.48, 500.00], ["TopMetal1", 1361.48, 500.00], ["TopMetal1", 1301.48, 500.00], ["TopMetal1", 1241.48, 500.00], ["TopMetal1", 1181.48, 500.00], ["TopMetal1", 1121.48, 500.00], ["TopMetal1", 1061.48, 500.00], ["TopMetal1", 1001.48, 500.00], ["TopMetal1", 941.48, 500.00], ["TopMetal1", 881.48, 500.00], ["TopMetal1", 821.48, 500.00], ["TopMetal1", 761.48, 500.00], ["TopMetal1", 701.48, 500.00], ["TopMetal1", 641.48, 500.00], ["TopMetal1", 581.48, 500.00], ["TopMetal1", 521.48, 500.00], ["TopMetal1", 461.48, 500.00], ["TopMetal1", 401.48, 500.00], ["TopMetal1", 341.48, 500.00], ["TopMetal1", 281.48, 500.00], ["TopMetal1", 221.48, 500.00], ["TopMetal1", 161.48, 500.00], ["TopMetal1", 101.48, 500.00], ["TopMetal1", 41.48, 500.00], ["TopMetal1", 2321.48, 600.00], ["TopMetal1", 2261.48, 600.00], ["TopMetal1", 2201.48, 600.00], ["TopMetal1", 2141.48, 600.00], ["TopMetal1", 2081.48, 600.00], ["TopMetal1", 2021.48, 600.00], ["TopMetal1", 1961.48, 600.00], ["TopMetal1", 1901.48, 600.00], ["TopMetal1", 1841.48, 600.00], ["TopMetal1", 1781.48, 600.00], ["TopMetal1", 1721.48, 600.00], ["TopMetal1", 1661.48, 600.00], ["TopMetal1", 1601.48, 600.00], ["TopMetal1", 1541.48, 600.00], ["TopMetal1", 1481.48, 600.00], ["TopMetal1", 1421.48, 600.00], ["TopMetal1", 1361.48, 600.00], ["TopMetal1", 1301.48, 600.00], ["TopMetal1", 1241.48, 600.00], ["TopMetal1", 1181.48, 600.00], ["TopMetal1", 1121.48, 600.00], ["TopMetal1", 1061.48, 600.00], ["TopMetal1", 1001.48, 600.00], ["TopMetal1", 941.48, 600.00], ["TopMetal1", 881.48, 600.00], ["TopMetal1", 821.48, 600.00], ["TopMetal1", 761.48, 600.00], ["TopMetal1", 701.48, 600.00], ["TopMetal1", 641.48, 600.00], ["TopMetal1", 581.48, 600.00], ["TopMetal1", 521.48, 600.00], ["TopMetal1", 461.48, 600.00], ["TopMetal1", 401.48, 600.00], ["TopMetal1", 341.48, 600.00], ["TopMetal1", 281.48, 600.00], ["TopMetal1", 221.48, 600.00], ["TopMetal1", 161.48, 600.00], ["TopMetal1", 101.48, 600.00], ["TopMetal1", 41.48, 600.00], ["TopMetal1", 2321.48, 700.00], ["TopMetal1", 2261.48, 700.00], ["TopMetal1", 2201.48, 700.00], ["TopMetal1", 2141.48, 700.00], ["TopMetal1", 2081.48, 700.00], ["TopMetal1", 2021.48, 700.00], ["TopMetal1", 1961.48, 700.00], ["TopMetal1", 1901.48, 700.00], ["TopMetal1", 1841.48, 700.00], ["TopMetal1", 1781.48, 700.00], ["TopMetal1", 1721.48, 700.00], ["TopMetal1", 1661.48, 700.00], ["TopMetal1", 1601.48, 700.00], ["TopMetal1", 1541.48, 700.00], ["TopMetal1", 1481.48, 700.00], ["TopMetal1", 1421.48, 700.00], ["TopMetal1", 1361.48, 700.00], ["TopMetal1", 1301.48, 700.00], ["TopMetal1", 1241.48, 700.00], ["TopMetal1", 1181.48, 700.00], ["TopMetal1", 1121.48, 700.00], ["TopMetal1", 1061.48, 700.00], ["TopMetal1", 1001.48, 700.00], ["TopMetal1", 941.48, 700.00], ["TopMetal1", 881.48, 700.00], ["TopMetal1", 821.48, 700.00], ["TopMetal1", 761.48, 700.00], ["TopMetal1", 701.48, 700.00], ["TopMetal1", 641.48, 700.00], ["TopMetal1", 581.48, 700.00], ["TopMetal1", 521.48, 700.00], ["TopMetal1", 461.48, 700.00], ["TopMetal1", 401.48, 700.00], ["TopMetal1", 341.48, 700.00], ["TopMetal1", 281.48, 700.00], ["TopMetal1", 221.48, 700.00], ["TopMetal1", 161.48, 700.00], ["TopMetal1", 101.48, 700.00], ["TopMetal1", 41.48, 700.00], ["TopMetal1", 2321.48, 800.00], ["TopMetal1", 2261.48, 800.00], ["TopMetal1", 2201.48, 800.00], ["TopMetal1", 2141.48, 800.00], ["TopMetal1", 2081.48, 800.00], ["TopMetal1", 2021.48, 800.00], ["TopMetal1", 1961.48, 800.00], ["TopMetal1", 1901.48, 800.00], ["TopMetal1", 1841.48, 800.00], ["TopMetal1", 1781.48, 800.00], ["TopMetal1", 1721.48, 800.00], ["TopMetal1", 1661.48, 800.00], ["TopMetal1", 1601.48, 800.00], ["TopMetal1", 1541.48, 800.00], ["TopMetal1", 1481.48, 800.00], ["TopMetal1", 1421.48, 800.00], ["TopMetal1", 1361.48, 800.00], ["TopMetal1", 1301.48, 800.00], ["TopMetal1", 1241.48, 800.00], ["TopMetal1", 1181.48, 800.00], ["TopMetal1", 1121.48, 800.00], ["TopMetal1", 1061.48, 800.00], ["TopMetal1", 1001.48, 800.00], ["TopMetal1", 941.48, 800.00], ["TopMetal1", 881.48, 800.00], ["TopMetal1", 821.48, 800.00], ["TopMetal1", 761.48, 800.00], ["TopMetal1", 701.48, 800.00], ["TopMetal1", 641.48, 800.00], ["TopMetal1", 581.48, 800.00], ["TopMetal1", 521.48, 800.00], ["TopMetal1", 461.48, 800.00], ["TopMetal1", 401.48, 800.00], ["TopMetal1", 341.48, 800.00], ["TopMetal1", 281.48, 800.00], ["TopMetal1", 221.48, 800.00], ["TopMetal1", 161.48, 800.00], ["TopMetal1", 101.48, 800.00], ["TopMetal1", 41.48, 800.00], ["TopMetal1", 2321.48, 900.00], ["TopMetal1", 2261.48, 900.00], ["TopMetal1", 2201.48, 900.00], ["TopMetal1", 2141.48, 900.00], ["TopMetal1", 2081.48, 900.00], ["TopMetal1", 2021.48, 900.00], ["TopMetal1", 1961.48, 900.00], ["TopMetal1", 1901.48, 900.00], ["TopMetal1", 1841.48, 900.00], ["TopMetal1", 1781.48, 900.00], ["TopMetal1", 1721.48, 900.00], ["TopMetal1", 1661.48, 900.00], ["TopMetal1", 1601.48, 900.00], ["TopMetal1", 1541.48, 900.00], ["TopMetal1", 1481.48, 900.00], ["TopMetal1", 1421.48, 900.00], ["TopMetal1", 1361.48, 900.00], ["TopMetal1", 1301.48, 900.00], ["TopMetal1", 1241.48, 900.00], ["TopMetal1", 1181.48, 900.00], ["TopMetal1", 1121.48, 900.00], ["TopMetal1", 1061.48, 900.00], ["TopMetal1", 1001.48, 900.00], ["TopMetal1", 941.48, 900.00], ["TopMetal1", 881.48, 900.00], ["TopMetal1", 821.48, 900.00], ["TopMetal1", 761.48, 900.00], ["TopMetal1", 701.48, 900.00], ["TopMetal1", 641.48, 900.00], ["TopMetal1", 581.48, 900.00], ["TopMetal1", 521.48, 900.00], ["TopMetal1", 461.48, 900.00], ["TopMetal1", 401.48, 900.00], ["TopMetal1", 341.48, 900.00], ["TopMetal1", 281.48, 900.00], ["TopMetal1", 221.48, 900.00], ["TopMetal1", 161.48, 900.00], ["TopMetal1", 101.48, 900.00], ["TopMetal1", 41.48, 900.00], ["TopMetal1", 2321.48, 1000.00], ["TopMetal1", 2261.48, 1000.00], ["TopMetal1", 2201.48, 1000.00], ["TopMetal1", 2141.48, 1000.00], ["TopMetal1", 2081.48, 1000.00], ["TopMetal1", 2021.48, 1000.00], ["TopMetal1", 1961.48, 1000.00], ["TopMetal1", 1901.48, 1000.00], ["TopMetal1", 1841.48, 1000.00], ["TopMetal1", 1781.48, 1000.00], ["TopMetal1", 1721.48, 1000.00], ["TopMetal1", 1661.48, 1000.00], ["TopMetal1", 1601.48, 1000.00], ["TopMetal1", 1541.48, 1000.00], ["TopMetal1", 1481.48, 1000.00], ["TopMetal1", 1421.48, 1000.00], ["TopMetal1", 1361.48, 1000.00], ["TopMetal1", 1301.48, 1000.00], ["TopMetal1", 1241.48, 1000.00], ["TopMetal1", 1181.48, 1000.00], ["TopMetal1", 1121.48, 1000.00], ["TopMetal1", 1061.48, 1000.00], ["TopMetal1", 1001.48, 1000.00], ["TopMetal1", 941.48, 1000.00], ["TopMetal1", 881.48, 1000.00], ["TopMetal1", 821.48, 1000.00], ["TopMetal1", 761.48, 1000.00], ["TopMetal1", 701.48, 1000.00], ["TopMetal1", 641.48, 1000.00], ["TopMetal1", 581.48, 1000.00], ["TopMetal1", 521.48, 1000.00], ["TopMetal1", 461.48, 1000.00], ["TopMetal1", 401.48, 1000.00], ["TopMetal1", 341.48, 1000.00], ["TopMetal1", 281.48, 1000.00], ["TopMetal1", 221.48, 1000.00], ["TopMetal1", 161.48, 1000.00], ["TopMetal1", 101.48, 1000.00], ["TopMetal1", 41.48, 1000.00], ["TopMetal1", 2321.48, 1100.00], ["TopMetal1", 2261.48, 1100.00], ["TopMetal1", 2201.48, 1100.00], ["TopMetal1", 2141.48, 1100.00], ["TopMetal1", 2081.48, 1100.00], ["TopMetal1", 2021.48, 1100.00], ["TopMetal1", 1961.48, 1100.00], ["TopMetal1", 1901.48, 1100.00], ["TopMetal1", 1841.48, 1100.00], ["TopMetal1", 1781.48, 1100.00], ["TopMetal1", 1721.48, 1100.00], ["TopMetal1", 1661.48, 1100.00], ["TopMetal1", 1601.48, 1100.00], ["TopMetal1", 1541.48, 1100.00], ["TopMetal1", 1481.48, 1100.00], ["TopMetal1", 1421.48, 1100.00], ["TopMetal1", 1361.48, 1100.00], ["TopMetal1", 1301.48, 1100.00], ["TopMetal1", 1241.48, 1100.00], ["TopMetal1", 1181.48, 1100.00], ["TopMetal1", 1121.48, 1100.00], ["TopMetal1", 1061.48, 1100.00], ["TopMetal1", 1001.48, 1100.00], ["TopMetal1", 941.48, 1100.00], ["TopMetal1", 881.48, 1100.00], ["TopMetal1", 821.48, 1100.00], ["TopMetal1", 761.48, 1100.00], ["TopMetal1", 701.48, 1100.00], ["TopMetal1", 641.48, 1100.00], ["TopMetal1", 581.48, 1100.00], ["TopMetal1", 521.48, 1100.00], ["TopMetal1", 461.48, 1100.00], ["TopMetal1", 401.48, 1100.00], ["TopMetal1", 341.48, 1100.00], ["TopMetal1", 281.48, 1100.00], ["TopMetal1", 221.48, 1100.00], ["TopMetal1", 161.48, 1100.00], ["TopMetal1", 101.48, 1100.00], ["TopMetal1", 41.48, 1100.00], ["TopMetal1", 2321.48, 1200.00], ["TopMetal1", 2261.48, 1200.00], ["TopMetal1", 2201.48, 1200.00], ["TopMetal1", 2141.48, 1200.00], ["TopMetal1", 2081.48, 1200.00], ["TopMetal1", 2021.48, 1200.00], ["TopMetal1", 1961.48, 1200.00], ["TopMetal1", 1901.48, 1200.00], ["TopMetal1", 1841.48, 1200.00], ["TopMetal1", 1781.48, 1200.00], ["TopMetal1", 1721.48, 1200.00], ["TopMetal1", 1661.48, 1200.00], ["TopMetal1", 1601.48, 1200.00], ["TopMetal1", 1541.48, 1200.00], ["TopMetal1", 1481.48, 1200.00], ["TopMetal1", 1421.48, 1200.00], ["TopMetal1", 1361.48, 1200.00], ["TopMetal1", 1301.48, 1200.00], ["TopMetal1", 1241.48, 1200.00], ["TopMetal1", 1181.48, 1200.00], ["TopMetal1", 1121.48, 1200.00], ["TopMetal1", 1061.48, 1200.00], ["TopMetal1", 1001.48, 1200.00], ["TopMetal1", 941.48, 1200.00], ["TopMetal1", 881.48, 1200.00], ["TopMetal1", 821.48, 1200.00], ["TopMetal1", 761.48, 1200.00], ["TopMetal1", 701.48, 1200.00], ["TopMetal1", 641.48, 1200.00], ["TopMetal1", 581.48, 1200.00], ["TopMetal1", 521.48, 1200.00], ["TopMetal1", 461.48, 1200.00], ["TopMetal1", 401.48, 1200.00], ["TopMetal1", 341.48, 1200.00], ["TopMetal1", 281.48, 1200.00], ["TopMetal1", 221.48, 1200.00], ["TopMetal1", 161.48, 1200.00], ["TopMetal1", 101.48, 1200.00], ["TopMetal1", 41.48, 1200.00], ["TopMetal1", 2321.48, 1300.00], ["TopMetal1", 2261.48, 1300.00], ["TopMetal1", 2201.48, 1300.00], ["TopMetal1", 2141.48, 1300.00], ["TopMetal1", 2081.48, 1300.00], ["TopMetal1", 2021.48, 1300.00], ["TopMetal1", 1961.48, 1300.00], ["TopMetal1", 1901.48, 1300.00], ["TopMetal1", 1841.48, 1300.00], ["TopMetal1", 1781.48, 1300.00], ["TopMetal1", 1721.48, 1300.00], ["TopMetal1", 1661.48, 1300.00], ["TopMetal1", 1601.48, 1300.00], ["TopMetal1", 1541.48, 1300.00], ["TopMetal1", 1481.48, 1300.00], ["TopMetal1", 1421.48, 1300.00], ["TopMetal1", 1361.48, 1300.00], ["TopMetal1", 1301.48, 1300.00], ["TopMetal1", 1241.48, 1300.00], ["TopMetal1", 1181.48, 1300.00], ["TopMetal1", 1121.48, 1300.00], ["TopMetal1", 1061.48, 1300.00], ["TopMetal1", 1001.48, 1300.00], ["TopMetal1", 941.48, 1300.00], ["TopMetal1", 881.48, 1300.00], ["TopMetal1", 821.48, 1300.00], ["TopMetal1", 761.48, 1300.00], ["TopMetal1", 701.48, 1300.00], ["TopMetal1", 641.48, 1300.00], ["TopMetal1", 581.48, 1300.00], ["TopMetal1", 521.48, 1300.00], ["TopMetal1", 461.48, 1300.00], ["TopMetal1", 401.48, 1300.00], ["TopMetal1", 341.48, 1300.00], ["TopMetal1", 281.48, 1300.00], ["TopMetal1", 221.48, 1300.00], ["TopMetal1", 161.48, 1300.00], ["TopMetal1", 101.48, 1300.00], ["TopMetal1", 41.48, 1300.00], ["TopMetal1", 2321.48, 1400.00], ["TopMetal1", 2261.48, 1400.00], ["TopMetal1", 2201.48, 1400.00], ["TopMetal1", 2141.48, 1400.00], ["TopMetal1", 2081.48, 1400.00], ["TopMetal1", 2021.48, 1400.00], ["TopMetal1", 1961.48, 1400.00], ["TopMetal1", 1901.48, 1400.00], ["TopMetal1", 1841.48, 1400.00], ["TopMetal1", 1781.48, 1400.00], ["TopMetal1", 1721.48, 1400.00], ["TopMetal1", 1661.48, 1400.00], ["TopMetal1", 1601.48, 1400.00], ["TopMetal1", 1541.48, 1400.00], ["TopMetal1", 1481.48, 1400.00], ["TopMetal1", 1421.48, 1400.00], ["TopMetal1", 1361.48, 1400.00], ["TopMetal1", 1301.48, 1400.00], ["TopMetal1", 1241.48, 1400.00], ["TopMetal1", 1181.48, 1400.00], ["TopMetal1", 1121.48, 1400.00], ["TopMetal1", 1061.48, 1400.00], ["TopMetal1", 1001.48, 1400.00], ["TopMetal1", 941.48, 1400.00], ["TopMetal1", 881.48, 1400.00], ["TopMetal1", 821.48, 1400.00], ["TopMetal1", 761.48, 1400.00], ["TopMetal1", 701.48, 1400.00], ["TopMetal1", 641.48, 1400.00], ["TopMetal1", 581.48, 1400.00], ["TopMetal1", 521.48, 1400.00], ["TopMetal1", 461.48, 1400.00], ["TopMetal1", 401.48, 1400.00], ["TopMetal1", 341.48, 1400.00], ["TopMetal1", 281.48, 1400.00], ["TopMetal1", 221.48, 1400.00], ["TopMetal1", 161.48, 1400.00], ["TopMetal1", 101.48, 1400.00], ["TopMetal1", 41.48, 1400.00], ["TopMetal1", 2321.48, 1500.00], ["TopMetal1", 2261.48, 1500.00], ["TopMetal1", 2201.48, 1500.00], ["TopMetal1", 2141.48, 1500.00], ["TopMetal1", 2081.48, 1500.00], ["TopMetal1", 2021.48, 1500.00], ["TopMetal1", 1961.48, 1500.00], ["TopMetal1", 1901.48, 1500.00], ["TopMetal1", 1841.48, 1500.00], ["TopMetal1", 1781.48, 1500.00], ["TopMetal1", 1721.48, 1500.00], ["TopMetal1", 1661.48, 1500.00], ["TopMetal1", 1601.48, 1500.00], ["TopMetal1", 1541.48, 1500.00], ["TopMetal1", 1481.48, 1500.00], ["TopMetal1", 1421.48, 1500.00], ["TopMetal1", 1361.48, 1500.00], ["TopMetal1", 1301.48, 1500.00], ["TopMetal1", 1241.48, 1500.00], ["TopMetal1", 1181.48, 1500.00], ["TopMetal1", 1121.48, 1500.00], ["TopMetal1", 1061.48, 1500.00], ["TopMetal1", 1001.48, 1500.00], ["TopMetal1", 941.48, 1500.00], ["TopMetal1", 881.48, 1500.00], ["TopMetal1", 821.48, 1500.00], ["TopMetal1", 761.48, 1500.00], ["TopMetal1", 701.48, 1500.00], ["TopMetal1", 641.48, 1500.00], ["TopMetal1", 581.48, 1500.00], ["TopMetal1", 521.48, 1500.00], ["TopMetal1", 461.48, 1500.00], ["TopMetal1", 401.48, 1500.00], ["TopMetal1", 341.48, 1500.00], ["TopMetal1", 281.48, 1500.00], ["TopMetal1", 221.48, 1500.00], ["TopMetal1", 161.48, 1500.00], ["TopMetal1", 101.48, 1500.00], ["TopMetal1", 41.48, 1500.00]]
