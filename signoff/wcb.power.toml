# feed points where the top's TopMetal2 straps, assumed every 100 um east to west (integration
# notes, section Power), cross the block's TopMetal1 straps of the same net
[power]
sources.VDD = [["TopMetal1", 95.16, 50.00], ["TopMetal1", 95.16, 150.00], ["TopMetal1", 95.16, 250.00], ["TopMetal1", 95.16, 350.00], ["TopMetal1", 95.16, 450.00], ["TopMetal1", 95.16, 550.00], ["TopMetal1", 95.16, 650.00], ["TopMetal1", 95.16, 750.00], ["TopMetal1", 95.16, 850.00], ["TopMetal1", 95.16, 950.00], ["TopMetal1", 95.16, 1050.00], ["TopMetal1", 95.16, 1150.00], ["TopMetal1", 95.16, 1250.00], ["TopMetal1", 95.16, 1350.00], ["TopMetal1", 95.16, 1450.00], ["TopMetal1", 95.16, 1550.00], ["TopMetal1", 195.16, 50.00], ["TopMetal1", 195.16, 150.00], ["TopMetal1", 195.16, 250.00], ["TopMetal1", 195.16, 350.00], ["TopMetal1", 195.16, 450.00], ["TopMetal1", 195.16, 550.00], ["TopMetal1", 195.16, 650.00], ["TopMetal1", 195.16, 750.00], ["TopMetal1", 195.16, 850.00], ["TopMetal1", 195.16, 950.00], ["TopMetal1", 195.16, 1050.00], ["TopMetal1", 195.16, 1150.00], ["TopMetal1", 195.16, 1250.00], ["TopMetal1", 195.16, 1350.00], ["TopMetal1", 195.16, 1450.00], ["TopMetal1", 195.16, 1550.00], ["TopMetal1", 295.16, 50.00], ["TopMetal1", 295.16, 150.00], ["TopMetal1", 295.16, 250.00], ["TopMetal1", 295.16, 350.00], ["TopMetal1", 295.16, 450.00], ["TopMetal1", 295.16, 550.00], ["TopMetal1", 295.16, 650.00], ["TopMetal1", 295.16, 750.00], ["TopMetal1", 295.16, 850.00], ["TopMetal1", 295.16, 950.00], ["TopMetal1", 295.16, 1050.00], ["TopMetal1", 295.16, 1150.00], ["TopMetal1", 295.16, 1250.00], ["TopMetal1", 295.16, 1350.00], ["TopMetal1", 295.16, 1450.00], ["TopMetal1", 295.16, 1550.00], ["TopMetal1", 395.16, 50.00], ["TopMetal1", 395.16, 150.00], ["TopMetal1", 395.16, 250.00], ["TopMetal1", 395.16, 350.00], ["TopMetal1", 395.16, 450.00], ["TopMetal1", 395.16, 550.00], ["TopMetal1", 395.16, 650.00], ["TopMetal1", 395.16, 750.00], ["TopMetal1", 395.16, 850.00], ["TopMetal1", 395.16, 950.00], ["TopMetal1", 395.16, 1050.00], ["TopMetal1", 395.16, 1150.00], ["TopMetal1", 395.16, 1250.00], ["TopMetal1", 395.16, 1350.00], ["TopMetal1", 395.16, 1450.00], ["TopMetal1", 395.16, 1550.00], ["TopMetal1", 495.16, 50.00], ["TopMetal1", 495.16, 150.00], ["TopMetal1", 495.16, 250.00], ["TopMetal1", 495.16, 350.00], ["TopMetal1", 495.16, 450.00], ["TopMetal1", 495.16, 550.00], ["TopMetal1", 495.16, 650.00], ["TopMetal1", 495.16, 750.00], ["TopMetal1", 495.16, 850.00], ["TopMetal1", 495.16, 950.00], ["TopMetal1", 495.16, 1050.00], ["TopMetal1", 495.16, 1150.00], ["TopMetal1", 495.16, 1250.00], ["TopMetal1", 495.16, 1350.00], ["TopMetal1", 495.16, 1450.00], ["TopMetal1", 495.16, 1550.00], ["TopMetal1", 595.16, 50.00], ["TopMetal1", 595.16, 150.00], ["TopMetal1", 595.16, 250.00], ["TopMetal1", 595.16, 350.00], ["TopMetal1", 595.16, 450.00], ["TopMetal1", 595.16, 550.00], ["TopMetal1", 595.16, 650.00], ["TopMetal1", 595.16, 750.00], ["TopMetal1", 595.16, 850.00], ["TopMetal1", 595.16, 950.00], ["TopMetal1", 595.16, 1050.00], ["TopMetal1", 595.16, 1150.00], ["TopMetal1", 595.16, 1250.00], ["TopMetal1", 595.16, 1350.00], ["TopMetal1", 595.16, 1450.00], ["TopMetal1", 595.16, 1550.00], ["TopMetal1", 695.16, 50.00], ["TopMetal1", 695.16, 150.00], ["TopMetal1", 695.16, 250.00], ["TopMetal1", 695.16, 350.00], ["TopMetal1", 695.16, 450.00], ["TopMetal1", 695.16, 550.00], ["TopMetal1", 695.16, 650.00], ["TopMetal1", 695.16, 750.00], ["TopMetal1", 695.16, 850.00], ["TopMetal1", 695.16, 950.00], ["TopMetal1", 695.16, 1050.00], ["TopMetal1", 695.16, 1150.00], ["TopMetal1", 695.16, 1250.00], ["TopMetal1", 695.16, 1350.00], ["TopMetal1", 695.16, 1450.00], ["TopMetal1", 695.16, 1550.00], ["TopMetal1", 795.16, 50.00], ["TopMetal1", 795.16, 150.00], ["TopMetal1", 795.16, 250.00], ["TopMetal1", 795.16, 350.00], ["TopMetal1", 795.16, 450.00], ["TopMetal1", 795.16, 550.00], ["TopMetal1", 795.16, 650.00], ["TopMetal1", 795.16, 750.00], ["TopMetal1", 795.16, 850.00], ["TopMetal1", 795.16, 950.00], ["TopMetal1", 795.16, 1050.00], ["TopMetal1", 795.16, 1150.00], ["TopMetal1", 795.16, 1250.00], ["TopMetal1", 795.16, 1350.00], ["TopMetal1", 795.16, 1450.00], ["TopMetal1", 795.16, 1550.00], ["TopMetal1", 895.16, 50.00], ["TopMetal1", 895.16, 150.00], ["TopMetal1", 895.16, 250.00], ["TopMetal1", 895.16, 350.00], ["TopMetal1", 895.16, 450.00], ["TopMetal1", 895.16, 550.00], ["TopMetal1", 895.16, 650.00], ["TopMetal1", 895.16, 750.00], ["TopMetal1", 895.16, 850.00], ["TopMetal1", 895.16, 950.00], ["TopMetal1", 895.16, 1050.00], ["TopMetal1", 895.16, 1150.00], ["TopMetal1", 895.16, 1250.00], ["TopMetal1", 895.16, 1350.00], ["TopMetal1", 895.16, 1450.00], ["TopMetal1", 895.16, 1550.00], ["TopMetal1", 995.16, 50.00], ["TopMetal1", 995.16, 150.00], ["TopMetal1", 995.16, 250.00], ["TopMetal1", 995.16, 350.00], ["TopMetal1", 995.16, 450.00], ["TopMetal1", 995.16, 550.00], ["TopMetal1", 995.16, 650.00], ["TopMetal1", 995.16, 750.00], ["TopMetal1", 995.16, 850.00], ["TopMetal1", 995.16, 950.00], ["TopMetal1", 995.16, 1050.00], ["TopMetal1", 995.16, 1150.00], ["TopMetal1", 995.16, 1250.00], ["TopMetal1", 995.16, 1350.00], ["TopMetal1", 995.16, 1450.00], ["TopMetal1", 995.16, 1550.00], ["TopMetal1", 1095.16, 50.00], ["TopMetal1", 1095.16, 150.00], ["TopMetal1", 1095.16, 250.00], ["TopMetal1", 1095.16, 350.00], ["TopMetal1", 1095.16, 450.00], ["TopMetal1", 1095.16, 550.00], ["TopMetal1", 1095.16, 650.00], ["TopMetal1", 1095.16, 750.00], ["TopMetal1", 1095.16, 850.00], ["TopMetal1", 1095.16, 950.00], ["TopMetal1", 1095.16, 1050.00], ["TopMetal1", 1095.16, 1150.00], ["TopMetal1", 1095.16, 1250.00], ["TopMetal1", 1095.16, 1350.00], ["TopMetal1", 1095.16, 1450.00], ["TopMetal1", 1095.16, 1550.00], ["TopMetal1", 1195.16, 50.00], ["TopMetal1", 1195.16, 150.00], ["TopMetal1", 1195.16, 250.00], ["TopMetal1", 1195.16, 350.00], ["TopMetal1", 1195.16, 450.00], ["TopMetal1", 1195.16, 550.00], ["TopMetal1", 1195.16, 650.00], ["TopMetal1", 1195.16, 750.00], ["TopMetal1", 1195.16, 850.00], ["TopMetal1", 1195.16, 950.00], ["TopMetal1", 1195.16, 1050.00], ["TopMetal1", 1195.16, 1150.00], ["TopMetal1", 1195.16, 1250.00], ["TopMetal1", 1195.16, 1350.00], ["TopMetal1", 1195.16, 1450.00], ["TopMetal1", 1195.16, 1550.00], ["TopMetal1", 1234.62, 350.00], ["TopMetal1", 1234.62, 450.00], ["TopMetal1", 1234.62, 750.00], ["TopMetal1", 1234.62, 850.00], ["TopMetal1", 1234.62, 950.00], ["TopMetal1", 1234.62, 1050.00], ["TopMetal1", 1234.62, 1150.00], ["TopMetal1", 1295.16, 50.00], ["TopMetal1", 1295.16, 150.00], ["TopMetal1", 1295.16, 250.00], ["TopMetal1", 1295.16, 350.00], ["TopMetal1", 1295.16, 450.00], ["TopMetal1", 1295.16, 550.00], ["TopMetal1", 1295.16, 650.00], ["TopMetal1", 1295.16, 750.00], ["TopMetal1", 1295.16, 850.00], ["TopMetal1", 1295.16, 950.00], ["TopMetal1", 1295.16, 1050.00], ["TopMetal1", 1295.16, 1150.00], ["TopMetal1", 1295.16, 1250.00], ["TopMetal1", 1295.16, 1350.00], ["TopMetal1", 1295.16, 1450.00], ["TopMetal1", 1295.16, 1550.00], ["TopMetal1", 1395.16, 50.00], ["TopMetal1", 1395.16, 150.00], ["TopMetal1", 1395.16, 250.00], ["TopMetal1", 1395.16, 350.00], ["TopMetal1", 1395.16, 450.00], ["TopMetal1", 1395.16, 550.00], ["TopMetal1", 1395.16, 650.00], ["TopMetal1", 1395.16, 750.00], ["TopMetal1", 1395.16, 850.00], ["TopMetal1", 1395.16, 950.00], ["TopMetal1", 1395.16, 1050.00], ["TopMetal1", 1395.16, 1150.00], ["TopMetal1", 1395.16, 1250.00], ["TopMetal1", 1395.16, 1350.00], ["TopMetal1", 1395.16, 1450.00], ["TopMetal1", 1395.16, 1550.00], ["TopMetal1", 1495.16, 50.00], ["TopMetal1", 1495.16, 150.00], ["TopMetal1", 1495.16, 250.00], ["TopMetal1", 1495.16, 350.00], ["TopMetal1", 1495.16, 450.00], ["TopMetal1", 1495.16, 550.00], ["TopMetal1", 1495.16, 650.00], ["TopMetal1", 1495.16, 750.00], ["TopMetal1", 1495.16, 850.00], ["TopMetal1", 1495.16, 950.00], ["TopMetal1", 1495.16, 1050.00], ["TopMetal1", 1495.16, 1150.00], ["TopMetal1", 1495.16, 1250.00], ["TopMetal1", 1495.16, 1350.00], ["TopMetal1", 1495.16, 1450.00], ["TopMetal1", 1495.16, 1550.00], ["TopMetal1", 1595.16, 50.00], ["TopMetal1", 1595.16, 150.00], ["TopMetal1", 1595.16, 250.00], ["TopMetal1", 1595.16, 350.00], ["TopMetal1", 1595.16, 450.00], ["TopMetal1", 1595.16, 550.00], ["TopMetal1", 1595.16, 650.00], ["TopMetal1", 1595.16, 750.00], ["TopMetal1", 1595.16, 850.00], ["TopMetal1", 1595.16, 950.00], ["TopMetal1", 1595.16, 1050.00], ["TopMetal1", 1595.16, 1150.00], ["TopMetal1", 1595.16, 1250.00], ["TopMetal1", 1595.16, 1350.00], ["TopMetal1", 1595.16, 1450.00], ["TopMetal1", 1595.16, 1550.00], ["TopMetal1", 1695.16, 50.00], ["TopMetal1", 1695.16, 150.00], ["TopMetal1", 1695.16, 250.00], ["TopMetal1", 1695.16, 350.00], ["TopMetal1", 1695.16, 450.00], ["TopMetal1", 1695.16, 550.00], ["TopMetal1", 1695.16, 650.00], ["TopMetal1", 1695.16, 750.00], ["TopMetal1", 1695.16, 850.00], ["TopMetal1", 1695.16, 950.00], ["TopMetal1", 1695.16, 1050.00], ["TopMetal1", 1695.16, 1150.00], ["TopMetal1", 1695.16, 1250.00], ["TopMetal1", 1695.16, 1350.00], ["TopMetal1", 1695.16, 1450.00], ["TopMetal1", 1695.16, 1550.00], ["TopMetal1", 1795.16, 50.00], ["TopMetal1", 1795.16, 150.00], ["TopMetal1", 1795.16, 250.00], ["TopMetal1", 1795.16, 350.00], ["TopMetal1", 1795.16, 450.00], ["TopMetal1", 1795.16, 550.00], ["TopMetal1", 1795.16, 650.00], ["TopMetal1", 1795.16, 750.00], ["TopMetal1", 1795.16, 850.00], ["TopMetal1", 1795.16, 950.00], ["TopMetal1", 1795.16, 1050.00], ["TopMetal1", 1795.16, 1150.00], ["TopMetal1", 1795.16, 1250.00], ["TopMetal1", 1795.16, 1350.00], ["TopMetal1", 1795.16, 1450.00], ["TopMetal1", 1795.16, 1550.00], ["TopMetal1", 1895.16, 50.00], ["TopMetal1", 1895.16, 150.00], ["TopMetal1", 1895.16, 250.00], ["TopMetal1", 1895.16, 350.00], ["TopMetal1", 1895.16, 450.00], ["TopMetal1", 1895.16, 550.00], ["TopMetal1", 1895.16, 650.00], ["TopMetal1", 1895.16, 750.00], ["TopMetal1", 1895.16, 850.00], ["TopMetal1", 1895.16, 950.00], ["TopMetal1", 1895.16, 1050.00], ["TopMetal1", 1895.16, 1150.00], ["TopMetal1", 1895.16, 1250.00], ["TopMetal1", 1895.16, 1350.00], ["TopMetal1", 1895.16, 1450.00], ["TopMetal1", 1895.16, 1550.00], ["TopMetal1", 1995.16, 50.00], ["TopMetal1", 1995.16, 150.00], ["TopMetal1", 1995.16, 250.00], ["TopMetal1", 1995.16, 350.00], ["TopMetal1", 1995.16, 450.00], ["TopMetal1", 1995.16, 550.00], ["TopMetal1", 1995.16, 650.00], ["TopMetal1", 1995.16, 750.00], ["TopMetal1", 1995.16, 850.00], ["TopMetal1", 1995.16, 950.00], ["TopMetal1", 1995.16, 1050.00], ["TopMetal1", 1995.16, 1150.00], ["TopMetal1", 1995.16, 1250.00], ["TopMetal1", 1995.16, 1350.00], ["TopMetal1", 1995.16, 1450.00], ["TopMetal1", 1995.16, 1550.00], ["TopMetal1", 2095.16, 50.00], ["TopMetal1", 2095.16, 150.00], ["TopMetal1", 2095.16, 250.00], ["TopMetal1", 2095.16, 350.00], ["TopMetal1", 2095.16, 450.00], ["TopMetal1", 2095.16, 550.00], ["TopMetal1", 2095.16, 650.00], ["TopMetal1", 2095.16, 750.00], ["TopMetal1", 2095.16, 850.00], ["TopMetal1", 2095.16, 950.00], ["TopMetal1", 2095.16, 1050.00], ["TopMetal1", 2095.16, 1150.00], ["TopMetal1", 2095.16, 1250.00], ["TopMetal1", 2095.16, 1350.00], ["TopMetal1", 2095.16, 1450.00], ["TopMetal1", 2095.16, 1550.00], ["TopMetal1", 2195.16, 50.00], ["TopMetal1", 2195.16, 150.00], ["TopMetal1", 2195.16, 250.00], ["TopMetal1", 2195.16, 350.00], ["TopMetal1", 2195.16, 450.00], ["TopMetal1", 2195.16, 550.00], ["TopMetal1", 2195.16, 650.00], ["TopMetal1", 2195.16, 750.00], ["TopMetal1", 2195.16, 850.00], ["TopMetal1", 2195.16, 950.00], ["TopMetal1", 2195.16, 1050.00], ["TopMetal1", 2195.16, 1150.00], ["TopMetal1", 2195.16, 1250.00], ["TopMetal1", 2195.16, 1350.00], ["TopMetal1", 2195.16, 1450.00], ["TopMetal1", 2195.16, 1550.00], ["TopMetal1", 2295.16, 50.00], ["TopMetal1", 2295.16, 150.00], ["TopMetal1", 2295.16, 250.00], ["TopMetal1", 2295.16, 350.00], ["TopMetal1", 2295.16, 450.00], ["TopMetal1", 2295.16, 550.00], ["TopMetal1", 2295.16, 650.00], ["TopMetal1", 2295.16, 750.00], ["TopMetal1", 2295.16, 850.00], ["TopMetal1", 2295.16, 950.00], ["TopMetal1", 2295.16, 1050.00], ["TopMetal1", 2295.16, 1150.00], ["TopMetal1", 2295.16, 1250.00], ["TopMetal1", 2295.16, 1350.00], ["TopMetal1", 2295.16, 1450.00], ["TopMetal1", 2295.16, 1550.00], ["TopMetal1", 2395.16, 50.00], ["TopMetal1", 2395.16, 150.00], ["TopMetal1", 2395.16, 250.00], ["TopMetal1", 2395.16, 350.00], ["TopMetal1", 2395.16, 450.00], ["TopMetal1", 2395.16, 550.00], ["TopMetal1", 2395.16, 650.00], ["TopMetal1", 2395.16, 750.00], ["TopMetal1", 2395.16, 850.00], ["TopMetal1", 2395.16, 950.00], ["TopMetal1", 2395.16, 1050.00], ["TopMetal1", 2395.16, 1150.00], ["TopMetal1", 2395.16, 1250.00], ["TopMetal1", 2395.16, 1350.00], ["TopMetal1", 2395.16, 1450.00], ["TopMetal1", 2395.16, 1550.00]]
sources.VSS = [["TopMetal1", 45.16, 100.00], ["TopMetal1", 45.16, 200.00], ["TopMetal1", 45.16, 300.00], ["TopMetal1", 45.16, 400.00], ["TopMetal1", 45.16, 500.00], ["TopMetal1", 45.16, 600.00], ["TopMetal1", 45.16, 700.00], ["TopMetal1", 45.16, 800.00], ["TopMetal1", 45.16, 900.00], ["TopMetal1", 45.16, 1000.00], ["TopMetal1", 45.16, 1100.00], ["TopMetal1", 45.16, 1200.00], ["TopMetal1", 45.16, 1300.00], ["TopMetal1", 45.16, 1400.00], ["TopMetal1", 45.16, 1500.00], ["TopMetal1", 45.16, 1600.00], ["TopMetal1", 145.16, 100.00], ["TopMetal1", 145.16, 200.00], ["TopMetal1", 145.16, 300.00], ["TopMetal1", 145.16, 400.00], ["TopMetal1", 145.16, 500.00], ["TopMetal1", 145.16, 600.00], ["TopMetal1", 145.16, 700.00], ["TopMetal1", 145.16, 800.00], ["TopMetal1", 145.16, 900.00], ["TopMetal1", 145.16, 1000.00], ["TopMetal1", 145.16, 1100.00], ["TopMetal1", 145.16, 1200.00], ["TopMetal1", 145.16, 1300.00], ["TopMetal1", 145.16, 1400.00], ["TopMetal1", 145.16, 1500.00], ["TopMetal1", 145.16, 1600.00], ["TopMetal1", 245.16, 100.00], ["TopMetal1", 245.16, 200.00], ["TopMetal1", 245.16, 300.00], ["TopMetal1", 245.16, 400.00], ["TopMetal1", 245.16, 500.00], ["TopMetal1", 245.16, 600.00], ["TopMetal1", 245.16, 700.00], ["TopMetal1", 245.16, 800.00], ["TopMetal1", 245.16, 900.00], ["TopMetal1", 245.16, 1000.00], ["TopMetal1", 245.16, 1100.00], ["TopMetal1", 245.16, 1200.00], ["TopMetal1", 245.16, 1300.00], ["TopMetal1", 245.16, 1400.00], ["TopMetal1", 245.16, 1500.00], ["TopMetal1", 245.16, 1600.00], ["TopMetal1", 345.16, 100.00], ["TopMetal1", 345.16, 200.00], ["TopMetal1", 345.16, 300.00], ["TopMetal1", 345.16, 400.00], ["TopMetal1", 345.16, 500.00], ["TopMetal1", 345.16, 600.00], ["TopMetal1", 345.16, 700.00], ["TopMetal1", 345.16, 800.00], ["TopMetal1", 345.16, 900.00], ["TopMetal1", 345.16, 1000.00], ["TopMetal1", 345.16, 1100.00], ["TopMetal1", 345.16, 1200.00], ["TopMetal1", 345.16, 1300.00], ["TopMetal1", 345.16, 1400.00], ["TopMetal1", 345.16, 1500.00], ["TopMetal1", 345.16, 1600.00], ["TopMetal1", 445.16, 100.00], ["TopMetal1", 445.16, 200.00], ["TopMetal1", 445.16, 300.00], ["TopMetal1", 445.16, 400.00], ["TopMetal1", 445.16, 500.00], ["TopMetal1", 445.16, 600.00], ["TopMetal1", 445.16, 700.00], ["TopMetal1", 445.16, 800.00], ["TopMetal1", 445.16, 900.00], ["TopMetal1", 445.16, 1000.00], ["TopMetal1", 445.16, 1100.00], ["TopMetal1", 445.16, 1200.00], ["TopMetal1", 445.16, 1300.00], ["TopMetal1", 445.16, 1400.00], ["TopMetal1", 445.16, 1500.00], ["TopMetal1", 445.16, 1600.00], ["TopMetal1", 545.16, 100.00], ["TopMetal1", 545.16, 200.00], ["TopMetal1", 545.16, 300.00], ["TopMetal1", 545.16, 400.00], ["TopMetal1", 545.16, 500.00], ["TopMetal1", 545.16, 600.00], ["TopMetal1", 545.16, 700.00], ["TopMetal1", 545.16, 800.00], ["TopMetal1", 545.16, 900.00], ["TopMetal1", 545.16, 1000.00], ["TopMetal1", 545.16, 1100.00], ["TopMetal1", 545.16, 1200.00], ["TopMetal1", 545.16, 1300.00], ["TopMetal1", 545.16, 1400.00], ["TopMetal1", 545.16, 1500.00], ["TopMetal1", 545.16, 1600.00], ["TopMetal1", 645.16, 100.00], ["TopMetal1", 645.16, 200.00], ["TopMetal1", 645.16, 300.00], ["TopMetal1", 645.16, 400.00], ["TopMetal1", 645.16, 500.00], ["TopMetal1", 645.16, 600.00], ["TopMetal1", 645.16, 700.00], ["TopMetal1", 645.16, 800.00], ["TopMetal1", 645.16, 900.00], ["TopMetal1", 645.16, 1000.00], ["TopMetal1", 645.16, 1100.00], ["TopMetal1", 645.16, 1200.00], ["TopMetal1", 645.16, 1300.00], ["TopMetal1", 645.16, 1400.00], ["TopMetal1", 645.16, 1500.00], ["TopMetal1", 645.16, 1600.00], ["TopMetal1", 745.16, 100.00], ["TopMetal1", 745.16, 200.00], ["TopMetal1", 745.16, 300.00], ["TopMetal1", 745.16, 400.00], ["TopMetal1", 745.16, 500.00], ["TopMetal1", 745.16, 600.00], ["TopMetal1", 745.16, 700.00], ["TopMetal1", 745.16, 800.00], ["TopMetal1", 745.16, 900.00], ["TopMetal1", 745.16, 1000.00], ["TopMetal1", 745.16, 1100.00], ["TopMetal1", 745.16, 1200.00], ["TopMetal1", 745.16, 1300.00], ["TopMetal1", 745.16, 1400.00], ["TopMetal1", 745.16, 1500.00], ["TopMetal1", 745.16, 1600.00], ["TopMetal1", 845.16, 100.00], ["TopMetal1", 845.16, 200.00], ["TopMetal1", 845.16, 300.00], ["TopMetal1", 845.16, 400.00], ["TopMetal1", 845.16, 500.00], ["TopMetal1", 845.16, 600.00], ["TopMetal1", 845.16, 700.00], ["TopMetal1", 845.16, 800.00], ["TopMetal1", 845.16, 900.00], ["TopMetal1", 845.16, 1000.00], ["TopMetal1", 845.16, 1100.00], ["TopMetal1", 845.16, 1200.00], ["TopMetal1", 845.16, 1300.00], ["TopMetal1", 845.16, 1400.00], ["TopMetal1", 845.16, 1500.00], ["TopMetal1", 845.16, 1600.00], ["TopMetal1", 945.16, 100.00], ["TopMetal1", 945.16, 200.00], ["TopMetal1", 945.16, 300.00], ["TopMetal1", 945.16, 400.00], ["TopMetal1", 945.16, 500.00], ["TopMetal1", 945.16, 600.00], ["TopMetal1", 945.16, 700.00], ["TopMetal1", 945.16, 800.00], ["TopMetal1", 945.16, 900.00], ["TopMetal1", 945.16, 1000.00], ["TopMetal1", 945.16, 1100.00], ["TopMetal1", 945.16, 1200.00], ["TopMetal1", 945.16, 1300.00], ["TopMetal1", 945.16, 1400.00], ["TopMetal1", 945.16, 1500.00], ["TopMetal1", 945.16, 1600.00], ["TopMetal1", 1045.16, 100.00], ["TopMetal1", 1045.16, 200.00], ["TopMetal1", 1045.16, 300.00], ["TopMetal1", 1045.16, 400.00], ["TopMetal1", 1045.16, 500.00], ["TopMetal1", 1045.16, 600.00], ["TopMetal1", 1045.16, 700.00], ["TopMetal1", 1045.16, 800.00], ["TopMetal1", 1045.16, 900.00], ["TopMetal1", 1045.16, 1000.00], ["TopMetal1", 1045.16, 1100.00], ["TopMetal1", 1045.16, 1200.00], ["TopMetal1", 1045.16, 1300.00], ["TopMetal1", 1045.16, 1400.00], ["TopMetal1", 1045.16, 1500.00], ["TopMetal1", 1045.16, 1600.00], ["TopMetal1", 1145.16, 100.00], ["TopMetal1", 1145.16, 200.00], ["TopMetal1", 1145.16, 300.00], ["TopMetal1", 1145.16, 400.00], ["TopMetal1", 1145.16, 500.00], ["TopMetal1", 1145.16, 600.00], ["TopMetal1", 1145.16, 700.00], ["TopMetal1", 1145.16, 800.00], ["TopMetal1", 1145.16, 900.00], ["TopMetal1", 1145.16, 1000.00], ["TopMetal1", 1145.16, 1100.00], ["TopMetal1", 1145.16, 1200.00], ["TopMetal1", 1145.16, 1300.00], ["TopMetal1", 1145.16, 1400.00], ["TopMetal1", 1145.16, 1500.00], ["TopMetal1", 1145.16, 1600.00], ["TopMetal1", 1245.16, 100.00], ["TopMetal1", 1245.16, 200.00], ["TopMetal1", 1245.16, 300.00], ["TopMetal1", 1245.16, 400.00], ["TopMetal1", 1245.16, 500.00], ["TopMetal1", 1245.16, 600.00], ["TopMetal1", 1245.16, 700.00], ["TopMetal1", 1245.16, 800.00], ["TopMetal1", 1245.16, 900.00], ["TopMetal1", 1245.16, 1000.00], ["TopMetal1", 1245.16, 1100.00], ["TopMetal1", 1245.16, 1200.00], ["TopMetal1", 1245.16, 1300.00], ["TopMetal1", 1245.16, 1400.00], ["TopMetal1", 1245.16, 1500.00], ["TopMetal1", 1245.16, 1600.00], ["TopMetal1", 1345.16, 100.00], ["TopMetal1", 1345.16, 200.00], ["TopMetal1", 1345.16, 300.00], ["TopMetal1", 1345.16, 400.00], ["TopMetal1", 1345.16, 500.00], ["TopMetal1", 1345.16, 600.00], ["TopMetal1", 1345.16, 700.00], ["TopMetal1", 1345.16, 800.00], ["TopMetal1", 1345.16, 900.00], ["TopMetal1", 1345.16, 1000.00], ["TopMetal1", 1345.16, 1100.00], ["TopMetal1", 1345.16, 1200.00], ["TopMetal1", 1345.16, 1300.00], ["TopMetal1", 1345.16, 1400.00], ["TopMetal1", 1345.16, 1500.00], ["TopMetal1", 1345.16, 1600.00], ["TopMetal1", 1445.16, 100.00], ["TopMetal1", 1445.16, 200.00], ["TopMetal1", 1445.16, 300.00], ["TopMetal1", 1445.16, 400.00], ["TopMetal1", 1445.16, 500.00], ["TopMetal1", 1445.16, 600.00], ["TopMetal1", 1445.16, 700.00], ["TopMetal1", 1445.16, 800.00], ["TopMetal1", 1445.16, 900.00], ["TopMetal1", 1445.16, 1000.00], ["TopMetal1", 1445.16, 1100.00], ["TopMetal1", 1445.16, 1200.00], ["TopMetal1", 1445.16, 1300.00], ["TopMetal1", 1445.16, 1400.00], ["TopMetal1", 1445.16, 1500.00], ["TopMetal1", 1445.16, 1600.00], ["TopMetal1", 1545.16, 100.00], ["TopMetal1", 1545.16, 200.00], ["TopMetal1", 1545.16, 300.00], ["TopMetal1", 1545.16, 400.00], ["TopMetal1", 1545.16, 500.00], ["TopMetal1", 1545.16, 600.00], ["TopMetal1", 1545.16, 700.00], ["TopMetal1", 1545.16, 800.00], ["TopMetal1", 1545.16, 900.00], ["TopMetal1", 1545.16, 1000.00], ["TopMetal1", 1545.16, 1100.00], ["TopMetal1", 1545.16, 1200.00], ["TopMetal1", 1545.16, 1300.00], ["TopMetal1", 1545.16, 1400.00], ["TopMetal1", 1545.16, 1500.00], ["TopMetal1", 1545.16, 1600.00], ["TopMetal1", 1645.16, 100.00], ["TopMetal1", 1645.16, 200.00], ["TopMetal1", 1645.16, 300.00], ["TopMetal1", 1645.16, 400.00], ["TopMetal1", 1645.16, 500.00], ["TopMetal1", 1645.16, 600.00], ["TopMetal1", 1645.16, 700.00], ["TopMetal1", 1645.16, 800.00], ["TopMetal1", 1645.16, 900.00], ["TopMetal1", 1645.16, 1000.00], ["TopMetal1", 1645.16, 1100.00], ["TopMetal1", 1645.16, 1200.00], ["TopMetal1", 1645.16, 1300.00], ["TopMetal1", 1645.16, 1400.00], ["TopMetal1", 1645.16, 1500.00], ["TopMetal1", 1645.16, 1600.00], ["TopMetal1", 1745.16, 100.00], ["TopMetal1", 1745.16, 200.00], ["TopMetal1", 1745.16, 300.00], ["TopMetal1", 1745.16, 400.00], ["TopMetal1", 1745.16, 500.00], ["TopMetal1", 1745.16, 600.00], ["TopMetal1", 1745.16, 700.00], ["TopMetal1", 1745.16, 800.00], ["TopMetal1", 1745.16, 900.00], ["TopMetal1", 1745.16, 1000.00], ["TopMetal1", 1745.16, 1100.00], ["TopMetal1", 1745.16, 1200.00], ["TopMetal1", 1745.16, 1300.00], ["TopMetal1", 1745.16, 1400.00], ["TopMetal1", 1745.16, 1500.00], ["TopMetal1", 1745.16, 1600.00], ["TopMetal1", 1845.16, 100.00], ["TopMetal1", 1845.16, 200.00], ["TopMetal1", 1845.16, 300.00], ["TopMetal1", 1845.16, 400.00], ["TopMetal1", 1845.16, 500.00], ["TopMetal1", 1845.16, 600.00], ["TopMetal1", 1845.16, 700.00], ["TopMetal1", 1845.16, 800.00], ["TopMetal1", 1845.16, 900.00], ["TopMetal1", 1845.16, 1000.00], ["TopMetal1", 1845.16, 1100.00], ["TopMetal1", 1845.16, 1200.00], ["TopMetal1", 1845.16, 1300.00], ["TopMetal1", 1845.16, 1400.00], ["TopMetal1", 1845.16, 1500.00], ["TopMetal1", 1845.16, 1600.00], ["TopMetal1", 1945.16, 100.00], ["TopMetal1", 1945.16, 200.00], ["TopMetal1", 1945.16, 300.00], ["TopMetal1", 1945.16, 400.00], ["TopMetal1", 1945.16, 500.00], ["TopMetal1", 1945.16, 600.00], ["TopMetal1", 1945.16, 700.00], ["TopMetal1", 1945.16, 800.00], ["TopMetal1", 1945.16, 900.00], ["TopMetal1", 1945.16, 1000.00], ["TopMetal1", 1945.16, 1100.00], ["TopMetal1", 1945.16, 1200.00], ["TopMetal1", 1945.16, 1300.00], ["TopMetal1", 1945.16, 1400.00], ["TopMetal1", 1945.16, 1500.00], ["TopMetal1", 1945.16, 1600.00], ["TopMetal1", 2045.16, 100.00], ["TopMetal1", 2045.16, 200.00], ["TopMetal1", 2045.16, 300.00], ["TopMetal1", 2045.16, 400.00], ["TopMetal1", 2045.16, 500.00], ["TopMetal1", 2045.16, 600.00], ["TopMetal1", 2045.16, 700.00], ["TopMetal1", 2045.16, 800.00], ["TopMetal1", 2045.16, 900.00], ["TopMetal1", 2045.16, 1000.00], ["TopMetal1", 2045.16, 1100.00], ["TopMetal1", 2045.16, 1200.00], ["TopMetal1", 2045.16, 1300.00], ["TopMetal1", 2045.16, 1400.00], ["TopMetal1", 2045.16, 1500.00], ["TopMetal1", 2045.16, 1600.00], ["TopMetal1", 2145.16, 100.00], ["TopMetal1", 2145.16, 200.00], ["TopMetal1", 2145.16, 300.00], ["TopMetal1", 2145.16, 400.00], ["TopMetal1", 2145.16, 500.00], ["TopMetal1", 2145.16, 600.00], ["TopMetal1", 2145.16, 700.00], ["TopMetal1", 2145.16, 800.00], ["TopMetal1", 2145.16, 900.00], ["TopMetal1", 2145.16, 1000.00], ["TopMetal1", 2145.16, 1100.00], ["TopMetal1", 2145.16, 1200.00], ["TopMetal1", 2145.16, 1300.00], ["TopMetal1", 2145.16, 1400.00], ["TopMetal1", 2145.16, 1500.00], ["TopMetal1", 2145.16, 1600.00], ["TopMetal1", 2245.16, 100.00], ["TopMetal1", 2245.16, 200.00], ["TopMetal1", 2245.16, 300.00], ["TopMetal1", 2245.16, 400.00], ["TopMetal1", 2245.16, 500.00], ["TopMetal1", 2245.16, 600.00], ["TopMetal1", 2245.16, 700.00], ["TopMetal1", 2245.16, 800.00], ["TopMetal1", 2245.16, 900.00], ["TopMetal1", 2245.16, 1000.00], ["TopMetal1", 2245.16, 1100.00], ["TopMetal1", 2245.16, 1200.00], ["TopMetal1", 2245.16, 1300.00], ["TopMetal1", 2245.16, 1400.00], ["TopMetal1", 2245.16, 1500.00], ["TopMetal1", 2245.16, 1600.00], ["TopMetal1", 2345.16, 100.00], ["TopMetal1", 2345.16, 200.00], ["TopMetal1", 2345.16, 300.00], ["TopMetal1", 2345.16, 400.00], ["TopMetal1", 2345.16, 500.00], ["TopMetal1", 2345.16, 600.00], ["TopMetal1", 2345.16, 700.00], ["TopMetal1", 2345.16, 800.00], ["TopMetal1", 2345.16, 900.00], ["TopMetal1", 2345.16, 1000.00], ["TopMetal1", 2345.16, 1100.00], ["TopMetal1", 2345.16, 1200.00], ["TopMetal1", 2345.16, 1300.00], ["TopMetal1", 2345.16, 1400.00], ["TopMetal1", 2345.16, 1500.00], ["TopMetal1", 2345.16, 1600.00], ["TopMetal1", 2445.16, 100.00], ["TopMetal1", 2445.16, 200.00], ["TopMetal1", 2445.16, 300.00], ["TopMetal1", 2445.16, 400.00], ["TopMetal1", 2445.16, 500.00], ["TopMetal1", 2445.16, 600.00], ["TopMetal1", 2445.16, 700.00], ["TopMetal1", 2445.16, 800.00], ["TopMetal1", 2445.16, 900.00], ["TopMetal1", 2445.16, 1000.00], ["TopMetal1", 2445.16, 1100.00], ["TopMetal1", 2445.16, 1200.00], ["TopMetal1", 2445.16, 1300.00], ["TopMetal1", 2445.16, 1400.00], ["TopMetal1", 2445.16, 1500.00], ["TopMetal1", 2445.16, 1600.00]]
