VERSION 5.8 ;
MACRO psi
  CLASS BLOCK ;
  PIN short_wire
    DIRECTION INPUT ;
    ANTENNAPARTIALMETALAREA 1.0 LAYER Metal3 ;
    ANTENNAGATEAREA 0.1 LAYER Metal5 ;
  END short_wire
  PIN long_wire_diode
    DIRECTION INPUT ;
    ANTENNAPARTIALMETALAREA 50.0 LAYER Metal5 ;
    ANTENNADIFFAREA 2.0154 LAYER Metal5 ;
    ANTENNAGATEAREA 0.1 LAYER Metal5 ;
  END long_wire_diode
  PIN long_wire
    DIRECTION INPUT ;
    ANTENNAPARTIALMETALAREA 6.0 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 6.0 LAYER Metal5 ;
    ANTENNAGATEAREA 0.1 LAYER Metal5 ;
  END long_wire
END psi
END LIBRARY
