VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO frs_case_logic
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 2.16 ;
  SYMMETRY X Y ;
  SITE asap7sc7p5t ;
END frs_case_logic

END LIBRARY
